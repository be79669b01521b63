Release 1.3
===========

Runs r31, p8 and e7 are the release run of release 1.3, made by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` from a clean checkout of commit ad064c0 with an empty ``build/``, started at 20:51 UTC on 2026-12-26. No other whole sign-off shared the machine. Sign-off runs of single checks of cpe_stripe_eco (run e6, in another checkout) ran beside the stripe's sign-off. The target rebuilt cpe_stripe from synthesis to the filled GDS and its views, renewed the stripe's figures in ``runs/signoff.csv``, ran the stripe's whole sign-off, built, filled and renewed the pair, ran the pair's whole sign-off and the project's checks with their bad inputs, then built the drill change on the released layout, renewed its figures, ran the drill level's whole sign-off and the change flow's own checks. cpe_stripe and cpe_pair gave SIGNOFF PASS. cpe_stripe_eco failed on its record alone, and run e8 signed it off again with the record fixed, at commit 56b359a (below).

The rebuilt layout is byte for byte that of run r30: its DEF and GDS match the digests in ``runs/release_digests.txt``, which ``make eco-digest`` compared before the change::

    eco-digest: build/flow/final.def matches the released def
    eco-digest: build/flow/final.gds matches the released gds

    def d1c7a881ce1b3a7644e4b3a216e51c63020dd4f95d8be0d334f29cc1ba6acdc1
    gds 21b8456357629fa3a375612829367a64c583ad477f40e261acdc59f4187f0845

cpe_stripe
----------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable::

    PASS  slack        39 of 39 items passed, 352 s
    PASS  clocks       10 of 10 items passed, 593 s
    PASS  power        3 of 3 items passed, 600 s
    PASS  routing      6 of 6 items passed, 878 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  rtl          7 of 7 items passed, 997 s
    PASS  lvs          12 of 12 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1260 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's slack is that of the unfilled layout, since its extraction does not read the database's fill: setup +0.340 ns at slow (``m_axis_tready`` to ``u_egress.m_axis_tdata[4]``) and hold +0.062 ns at fast (``A_DIN[5]`` of the first row buffer SRAM). The project's extraction reads +0.291 and +0.067 ns on the same unfilled layout, and with the fill grounded +0.116 and +0.093 ns (check-fill-timing, below). Recovery is +0.935 ns at slow and removal +0.711 ns at fast. The 168 clock gates' enables keep +1.029 ns of setup or more at slow (sign-off's timing report). The DRC ran the kit's main deck with no marker, and notes that the extra rules are left out of a release of over 10,000 cells. Equivalence and rtl pass with no entry for the 3,926 spare cells.

cpe_pair
--------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``goals`` and ``faults`` not applicable. The DRC ran the main deck, the extra rules and the density rules on the pair filled in its margin, with each copy a black box that passed in run r31::

    PASS  slack        36 of 36 items passed, 24 s
    PASS  ir           2 of 2 items passed, 69 s
    PASS  lvs          10 of 10 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

Through the views and the virtual clock at the copies' register arrival, the pair's ports keep +0.406 ns of setup (``m1_axis_tready`` at slow) and +0.126 ns of hold (``m1_axis_tuser`` at fast). The grid drops 0.374% against the pair's 0.5%.

cpe_stripe_eco
--------------

Run e7 is the drill level in the release run of commit ad064c0. ``make eco-digest`` found the rebuilt DEF and GDS equal to the release digests, and the change flow bound the same 137 gates, 6 flip-flops and 137 buffers and changed the same 450 nets as run e6. Every check of the level passed but the record, which failed on a figure that the level's first record run had not written::

    PASS  slack        39 of 39 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  power        3 of 3 items passed, 692 s
    PASS  frozen       18 of 18 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 1359 s
    PASS  lvs          12 of 12 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL cpe_stripe_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``die_aspect`` comes from the goals check, which the target's record runs left out; cpe_stripe and cpe_pair had it from older records. The change flow's own checks passed on run e7: ``eco-digest-bad`` and ``eco-frozen-bad`` failed as they must, and ``eco-timing-checks`` gave +0.114 ns of setup at slow with the fill (+0.292 without), hold +0.067 ns at fast, and insertion 2.682, 1.712 and 1.154 ns with 0.427, 0.246 and 0.157 ns of skew.

Run e7's layout differed from run e6's in 20 tie nets of spare clusters, whose pins the binding wrote in an order that Python's hash seed set, and which the router then wired a little differently; the timing was the same to the picosecond. Commit 205d65b writes every changed net's pins in a fixed order, and two bindings under different hash seeds then gave the same file. Commit 56b359a adds goals to the record runs and a target, ``make signoff-eco``, that runs the drill's part of ``make signoff`` alone.

Run e8 is ``make signoff-eco SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` at commit 56b359a in the same checkout, after ``git pull``, on the released layout of run r31 that its build still held (the digests matched again). It rebuilt the change with the fixed binding, renewed the level's record, and signed it off:

SIGNOFF PASS with ``--release``, 31 checks passed and ``rebuilt``, ``levels`` and ``faults`` not applicable::

    PASS  equiv        6 of 6 items passed, 306 s
    PASS  slack        39 of 39 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  frozen       18 of 18 items passed, 675 s
    PASS  power        3 of 3 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  lvs          12 of 12 items passed, 1485 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cpe_stripe_eco: 31 passed; not applicable: rebuilt, levels, faults

    eco-digest-bad: failed as expected
    eco-frozen-bad: failed as expected
    eco-check-fill-timing: PASS

The binding report of run e8 equals that of runs e6 and e7, and its changed DEF is byte for byte the one that the same commit built in another checkout. The frozen check passes with no port, pin, pin order, instance or clock net changed, and the layer comparison finds Metal1 to Metal5 and Via1 to Via4 altered, Activ, GatPoly and every other layer the same. A CI run of commit 56b359a from a clean clone with an empty ``HOME`` (``make ci``, 38 minutes) ran beside run e8.

The drill against the release
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release, cpe_stripe (run r31)
     - Drill, cpe_stripe_eco (run e8)
   * - spares used
     - none
     - 137 gates, 6 flip-flops (``sg13g2_sdfrbpq_1``), 137 buffers (90 ``sg13g2_buf_4``, 47 ``sg13g2_buf_8``) of 3,926
   * - wire
     - 8.527e6 um (sign-off)
     - 8.610e6 um (sign-off); the change's 450 nets hold 104.5 mm, 280 of them new
   * - layers altered
     - -
     - Metal1 to Metal5, Via1 to Via4
   * - instances
     - 146,459 placed
     - the same, none added, moved, resized or removed
   * - setup, sign-off, slow
     - +0.340 ns
     - +0.334 ns
   * - hold, sign-off, fast
     - +0.062 ns
     - +0.062 ns
   * - setup and hold with the fill
     - +0.116 ns, +0.093 ns (+0.067 ns without the fill)
     - +0.114 ns, +0.083 ns (+0.067 ns without the fill)
   * - insertion delay and skew, slow
     - 2.661 ns, 0.413 ns
     - 2.680 ns, 0.424 ns
   * - power on the workload, typical
     - 156.1 mW
     - 156.2 mW
   * - static drop
     - 0.114%
     - 0.114%
   * - Metal2 density of the copy
     - 37.02%
     - 36.87%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs r27, p7)
     - Release 1.3 (runs r31, p8)
   * - power on the workload, typical, sign-off (unfilled)
     - 151.8 mW
     - 156.1 mW
   * - power with the fill grounded (``make fill-power``)
     - 155.3 mW
     - 159.7 mW (156.6 mW without)
   * - clock tree power
     - 28.0 mW
     - 31.1 mW (sign-off), 30.7 mW (``make power-report``)
   * - setup, sign-off (unfilled)
     - +0.291 ns
     - +0.340 ns
   * - hold, sign-off (unfilled)
     - +0.046 ns
     - +0.062 ns
   * - setup and hold with the fill (check-fill-timing)
     - +0.109 ns, +0.080 ns
     - +0.116 ns, +0.093 ns
   * - synthesized and placed cells, utilization
     - 118,186 and 143,961, 66.6%
     - 118,186 and 146,459 with 3,926 spare cells, 67.55% (66.42% without spare cells)
   * - spare cells
     - none
     - 151 clusters of 26, 56,165 um2, 1.14% of the core, every cell within 140.5 um of a cluster
   * - scan chains
     - 8 of 2,870
     - 8 of 2,907 or 2,908, 32 to 46 spare flip-flops each
   * - static drop, cpe_stripe
     - 0.105%
     - 0.114%
   * - clock latency, skew, port skew, slew at the clock pins (sign-off)
     - 2.235 ns, 0.249 ns skew, 0.086 ns port skew, 56.1 ps
     - 2.205 ns, 0.303 ns skew, 0.077 ns port skew, 54.3 ps
   * - wire length
     - 8.365e6 um
     - 8.527e6 um
   * - pair through the views: setup, hold
     - +0.359 ns, +0.146 ns
     - +0.406 ns, +0.126 ns
   * - pair power, grid drop
     - 303.7 mW, 0.363%
     - 312.4 mW, 0.374%

Project checks
--------------

Seventeen project checks passed, fill-capacitance and the power report gave their figures, and all eighteen bad-input targets failed as they must, the pair's fill keep-outs among them: scan (8 chains of 2,907 and 2,908, spread 1, and the shift simulation), reset, clock (insertion 2.661, 1.697 and 1.145 ns, skew 0.413, 0.238 and 0.158 ns with the fill, ports within 0.033, 0.021 and 0.013 ns, gate leads 0.647 to 1.166 ns at slow), utilization (67.55% with the spare cells, 66.42% without), the spare cells (151 complete clusters, 1.14% of the core, 140.5 um), the extraction test of fill, timing with the fill, fill capacitance (+11.6%), the fill's keep-outs, Liberty (every port within 2.6, 1.7 and 1.1 ps of flat timing), current density (worst 23.0% of the limit in cpe_stripe and 18.3% in cpe_pair), abutment (29 of 29), TopMetal2 spacing, the halo hops (hold +0.505 ns at fast through the views), the seam over eight clips, the copy's density (TM2.c alone, Metal2 37.02%), the power report, and the pair's flat timing (+0.116 ns setup at slow, +0.093 ns hold at fast, halo hold +0.439 ns flat)::

    check-scan: PASS
    check-clock: PASS
    check-utilization: PASS
    check-spares: PASS
    check-fill-timing: PASS
    check-liberty: PASS
    check-current: PASS
    check-current-pair: PASS
    check-halo: PASS
    check-seam: PASS
    stripe-fill-density: PASS
    check-scan-bad: failed as expected
    power-report-bad: every damaged input failed as expected
    pair-flat-timing: PASS
    pair-flat-timing-bad: failed as expected

Power
-----

``make power-report`` on this run's power check, and ``make fill-power`` on this run's activity (both run in the release checkout after the target)::

    kind                         cells          mW       %
    flip-flops, clock pins       23262      57.579    36.9
    flip-flops, data                        18.762    12.0
    clock tree                    6364      30.710    19.7
    clock gates                    168       0.423     0.3
    other logic                 116665      41.471    26.6
    physical cells              156873       0.000     0.0
    SRAMs                           11       7.162     4.6
    leakage                                  0.036     0.0
    total                       303343     156.143   100.0

    FIGURE fill_power_unfilled_mw 156.612
    FIGURE fill_power_filled_mw 159.735
    fill-power: PASS, filled power within 170 mW

The 302 spare flip-flops add their clock pins and the tree's buffers to reach them: 4.3 mW over release 1.2 in sign-off's power, 3.1 mW of it in the clock tree as sign-off counts it. 20.2% of the power stays without a unit: the clock tree (30.7 mW), the clock gates (0.4 mW) and 0.4 mW of logic shared between units.

Pictures
--------

.. image:: r30_nofill.png
   :alt: The routed cpe_stripe of release 1.3 with its fill hidden, the spare clusters marked
   :width: 240

.. image:: e6_drill.png
   :alt: The drill change of release 1.3 on the released layout, the spares that it used ringed and its new wiring drawn
   :width: 240

The layout is byte for byte that of run r30, so the picture of run r30 without the fill, with the 151 spare clusters marked, is the release's. The drill's picture is of run e6, whose binding and wiring the release run rebuilt (``make eco-layout`` gave the same counts).
