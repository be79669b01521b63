Release 1.1
===========

Runs r22 and p5 are the release sign-off of release 1.1, made by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` from a clean checkout of commit 21c0540 with an empty ``build/``, an empty ``HOME`` and no other sign-off run on the machine. The target rebuilt cpe_stripe from synthesis to the filled GDS and its views, renewed the stripe's figures in ``runs/signoff.csv``, ran the stripe's whole sign-off, built, filled and renewed the pair, ran the pair's whole sign-off, and then the project's checks with their bad inputs and the pair's flat timing. The layout is that of run r21 (``runs/r12_fill.rst``), which the flow rebuilt unchanged. ``runs/signoff.csv`` is the one that this run wrote.

cpe_stripe
----------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable::

    PASS  slack        39 of 39 items passed, 399 s
    PASS  clocks       10 of 10 items passed, 639 s
    PASS  routing      6 of 6 items passed, 890 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  lvs          12 of 12 items passed, 1237 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's extraction does not read the database's fill, so its slack is that of the unfilled layout: setup +0.321 ns at slow (a MAC product, from ``activation_broadcast[5]`` of group 3, column 1) and hold +0.049 ns at fast. The project's extraction reads +0.253 and +0.054 ns on the same unfilled layout, and with the fill grounded +0.106 and +0.088 ns (check-fill-timing, below). The DRC ran the kit's main deck, 590 rules, with no marker, and notes that the extra rules are left out of a release of over 10,000 cells; they ran on the same layout in run r21 with no marker. The GDS held every shape of the database, fill included.

cpe_pair
--------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``goals`` and ``faults`` not applicable. The DRC ran 862 rules, the main deck, the extra rules and the density rules, on the pair filled in its margin, with each copy a black box that passed in run r22::

    PASS  lvs          10 of 10 items passed, 527 s
    PASS  drc          3 of 3 items passed, 1954 s
    SIGNOFF PASS cpe_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

Through the views and the virtual clock at the copies' register arrival, the pair's ports keep +0.533 ns of setup (``m1_axis_tready`` at slow) and +0.152 ns of hold (``s0_axis_tdata[12]`` at fast).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs r20, p4)
     - Release 1.1 (runs r22, p5)
   * - setup, sign-off (unfilled in 1.1)
     - +0.106 ns
     - +0.321 ns
   * - hold, sign-off (unfilled in 1.1)
     - +0.055 ns
     - +0.049 ns
   * - setup and hold with the fill (check-fill-timing)
     - not measured
     - +0.106 ns, +0.088 ns
   * - placed cells, utilization
     - 144,180, 65.5%
     - 147,776, 66.5%
   * - power on the workload, typical
     - 199.6 mW
     - 202.7 mW
   * - static drop, cpe_stripe
     - 0.103%
     - 0.087%
   * - clock latency, skew, slew at the clock pins (sign-off)
     - 2.324 ns, 0.141 ns port skew, 65.5 ps
     - 2.186 ns, 0.081 ns port skew, 53.8 ps
   * - pair through the views: setup, hold
     - +0.629 ns, +0.105 ns
     - +0.533 ns, +0.152 ns
   * - pair power, grid drop
     - 399.3 mW, 0.478%
     - 405.4 mW, 0.485%
   * - DRC of cpe_stripe
     - main deck, no fill
     - main deck with fill; main deck and extra rules with fill in run r21

Project checks
--------------

Sixteen project checks passed, fill-capacitance gave its figures, and all nineteen bad inputs failed as they must: scan, reset, clock (insertion 2.618, 1.680 and 1.169 ns, skew 0.396, 0.251 and 0.188 ns with the fill), utilization (66.5%), the extraction test of fill, timing with the fill, fill capacitance (+13.1%), the fill's keep-outs, Liberty (every port within 2.6, 2.0 and 1.6 ps of flat timing), current density (worst 25.9% of the limit in cpe_stripe and 23.8% in cpe_pair), abutment, TopMetal2 spacing, the halo hops (hold +0.547 ns at fast through the views), the seam clips, the copy's density (TM2.c alone), the pair's fill keep-outs, and the pair's flat timing (+0.106 ns setup, +0.088 ns hold, halo hold +0.482 ns flat)::

    check-fill-timing: PASS
    check-fill-keepout: PASS
    check-seam: PASS
    stripe-fill-density: PASS
    check-fill-timing-bad: failed as expected
    check-seam-bad: failed as expected
    stripe-fill-density-bad: failed as expected
    pair-flat-timing: PASS
    signoff: both levels and every project check passed

    real    104m38.325s

The target ended with ``signoff: both levels and every project check passed``, unlike that of release 1.0, whose record step found its folder in use.

.. image:: r22_final.png
   :alt: The routed and filled cpe_stripe of run r22
   :width: 240

Not run in this run: the kit's extra DRC rules at cpe_stripe (run r21 ran them on this layout), the density rules at cpe_stripe (``make stripe-fill-density`` stands in, as the copy has no TopMetal2), ``make formal`` (run v1 on the same RTL), the pair's mutant draw with ``--seed 2``, and any extraction of the Activ and GatPoly fill.
