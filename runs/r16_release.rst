Release 1.2
===========

Runs r27 and p7 are the release sign-off of release 1.2, made by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` from a clean checkout of commit 3bd1978 with an empty ``build/``. No other sign-off run shared the machine while cpe_stripe was signed off, and the DRC of run r28 ran beside the pair's sign-off. The target rebuilt cpe_stripe from synthesis to the filled GDS and its views, renewed the stripe's figures in ``runs/signoff.csv``, ran the stripe's whole sign-off, built, filled and renewed the pair, ran the pair's whole sign-off, and then the project's checks with their bad inputs and the pair's flat timing. The layout is that of run r25 (``runs/r15_power.rst``). ``runs/signoff.csv`` is the one that this run wrote.

The first attempt
-----------------

Runs r26 and p6 were the same target on commit 4254fd2. Every check of cpe_stripe passed but the record::

    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 8.365e+06, recorded as 7.7696e+06 (within 1.55e+05)

The record run renews only the checks that it is given, and the routing check, which gives the wire length, was not among them, so the release compared the wire length with the figure recorded before release 1.1, which release 1.1's 7.863e6 um had kept within 2%. The clock gates' branches and the planned reset tree add 6.4% of wire over release 1.1. cpe_pair then failed ``levels`` alone, because the stripe's report said FAIL, and the project's checks passed but one: ``check-seam-bad`` stopped before its second fault, because the trimmed fill left no spot within 10 um of the seam with 1.5 um of clear Metal2 for the planted square. Commit 089c291 adds the routing check to the record run, and commit 3bd1978 takes the fill out round the planted square instead of searching for an empty spot. A CI run of commit 089c291 from a clean clone stopped at ``check-floorplan-bad``, whose damage could not remove a register from the reset tree's dont_touch net. Commit 59b6c89 releases the net first, and ``make ci`` then passed from a clean clone with an empty ``HOME`` in 34 minutes. Runs r27 and p7 rebuilt the layout byte for byte the same as run r26 (GDS, DEF and netlist).

cpe_stripe
----------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable::

    PASS  slack        39 of 39 items passed, 385 s
    PASS  clocks       10 of 10 items passed, 656 s
    PASS  power        3 of 3 items passed, 659 s
    PASS  routing      6 of 6 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  lvs          12 of 12 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's extraction does not read the database's fill, so its slack is that of the unfilled layout: setup +0.291 ns at slow (``input_write_data[5]`` of the row buffer's first SRAM, from ``drain_select``) and hold +0.046 ns at fast (``A_DIN[1]`` of an SRAM of the second bank). The project's extraction reads +0.255 and +0.050 ns on the same unfilled layout, and with the fill grounded +0.109 and +0.080 ns (check-fill-timing, below). The DRC ran the kit's main deck with no marker, and notes that the extra rules are left out of a release of over 10,000 cells. The power on the workload is 151.8 mW against the specification's 170 mW.

cpe_pair
--------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``goals`` and ``faults`` not applicable. The DRC ran the main deck, the extra rules and the density rules on the pair filled in its margin, with each copy a black box that passed in run r27::

    PASS  slack        36 of 36 items passed, 39 s
    PASS  power        3 of 3 items passed, 50 s
    PASS  ir           2 of 2 items passed, 94 s
    PASS  lvs          10 of 10 items passed, 582 s
    PASS  drc          3 of 3 items passed, 1988 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

Through the views and the virtual clock at the copies' register arrival, the pair's ports keep +0.359 ns of setup (``scan_out[7]`` at slow) and +0.146 ns of hold (``m1_axis_tdata[50]`` at fast).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs r22, p5)
     - Release 1.2 (runs r27, p7)
   * - power on the workload, typical
     - 202.7 mW
     - 151.8 mW
   * - setup, sign-off (unfilled)
     - +0.321 ns
     - +0.291 ns
   * - hold, sign-off (unfilled)
     - +0.049 ns
     - +0.046 ns
   * - setup and hold with the fill (check-fill-timing)
     - +0.106 ns, +0.088 ns
     - +0.109 ns, +0.080 ns
   * - synthesized and placed cells, utilization
     - 122,034 and 147,776, 66.5%
     - 118,186 and 143,961, 66.6%
   * - clock gates
     - 148
     - 168
   * - static drop, cpe_stripe
     - 0.087%
     - 0.105%
   * - clock latency, skew, port skew, slew at the clock pins (sign-off)
     - 2.186 ns, 0.210 ns skew, 0.081 ns port skew, 53.8 ps
     - 2.235 ns, 0.249 ns skew, 0.086 ns port skew, 56.1 ps
   * - wire length
     - 7.863e6 um
     - 8.365e6 um
   * - pair through the views: setup, hold
     - +0.533 ns, +0.152 ns
     - +0.359 ns, +0.146 ns
   * - pair power, grid drop
     - 405.4 mW, 0.485%
     - 303.7 mW, 0.363%

Power
-----

``make power-report`` on this run's power check:

::

    kind                         cells          mW       %
    flip-flops, clock pins       22960      55.433    36.5
    flip-flops, data                        18.798    12.4
    clock tree                    6094      28.018    18.5
    clock gates                    168       0.423     0.3
    other logic                 276563      41.915    27.6
    SRAMs                           11       7.160     4.7
    leakage                                  0.036     0.0
    total                       305796     151.783   100.0
    
    unit                         cells     flops    flops mW          mW       %
    u_mac_array                   8638      8630      50.530      50.575    33.3
      control                       54        54       0.370       0.370     0.2
      gen_group[0]                2146      2144      12.647      12.658     8.3
      gen_group[1]                2146      2144      12.582      12.593     8.3
      gen_group[2]                2146      2144      12.486      12.497     8.2
      gen_group[3]                2146      2144      12.445      12.457     8.2
    u_requant                     4860      4789       1.425       1.592     1.0
    u_sequencer                   1267      1263       6.024       6.033     4.0
    u_pool                         679       677       0.633       0.638     0.4
    u_rowbuf                      3605      2685       4.723       7.656     5.0
    u_ingress                      688       685       2.153       2.163     1.4
    u_egress                      3257      3209       1.040       1.153     0.8
    u_act_window                   274       274       2.707       2.707     1.8
    u_weight_store                 693       279       1.983       6.031     4.0
    u_halo_rx                      404       261       1.689       1.944     1.3
    u_halo_tx                      206       206       1.327       1.327     0.9
    u_reset_sync                     3         2       0.014       0.014     0.0
    others                      281222         0       0.000      69.951    46.1
      other cells               275128         0       0.000      41.930    27.6
      clock tree                  6094         0       0.000      28.021    18.5

The registers still clocked in more than 90% of cycles while their data changes in less than 10%, largest first::

    group                                                         flops         mW       %
    u_rowbuf.g_bank.g_sram.read_register                            256      1.794     1.2
    u_rowbuf.g_bank.g_sram.input_write_data                         256      1.672     1.1
    u_weight_store.g_sram.input_write_data                          128      0.797     0.5
    u_ingress.port_data                                             128      0.768     0.5
    u_ingress.param_data                                             80      0.530     0.3
    u_sequencer.status_data                                          64      0.429     0.3
    u_halo_tx.capture_low                                            64      0.427     0.3
    u_halo_tx.capture_high                                           64      0.426     0.3
        ...
    sum                                                            2668     17.297    11.4

Power with the fill
-------------------

``make fill-power`` of commit f268a7f, run on this layout and on the activity of this run's power check, extracts the layout at the typical corner with the fill grounded and without it, and times the power of the workload on each: 152.2 mW without the fill, 0.3% over sign-off's 151.8 mW on the same layout, and 155.3 mW with it, 15 mW under the limit. With a limit of 100 mW it fails, as it must::

    FIGURE fill_power_unfilled_mw 152.235
    FIGURE fill_power_filled_mw 155.254
    fill-power: PASS, filled power within 170 mW

Project checks
--------------

Sixteen project checks passed, fill-capacitance and the power report gave their figures, and all seventeen bad-input targets failed as they must: scan (8 chains of 2,870), reset, clock (insertion 2.694, 1.716 and 1.156 ns, skew 0.373, 0.232 and 0.152 ns with the fill, gate leads 0.669 to 1.223 ns at slow), utilization (66.6%), the extraction test of fill, timing with the fill, fill capacitance (+11.9%), the fill's keep-outs, Liberty (every port within 2.7, 2.2 and 1.7 ps of flat timing), current density (worst 30.3% of the limit in cpe_stripe and 17.8% in cpe_pair), abutment, TopMetal2 spacing, the halo hops (hold +0.499 ns at fast through the views), the seam over eight clips, the copy's density (TM2.c alone, Metal2 37.3%), the pair's fill keep-outs, the power report, and the pair's flat timing (+0.109 ns setup, +0.080 ns hold, halo hold +0.432 ns flat)::

    check-clock: PASS
    check-fill-timing: PASS
    check-seam: PASS
    stripe-fill-density: PASS
    check-seam-bad: failed as expected
    stripe-fill-density-bad: failed as expected
    power-report-bad: every damaged input failed as expected
    pair-flat-timing-bad: failed as expected
    signoff: both levels and every project check passed

    real    113m58.282s

Run r28 ran sign-off's drc and lvs, not a release, on the layout of run r26, which is byte for byte that of run r27, with the kit's extra rules: 862 rules, the main deck, the extra rules and the well rules, with no marker, in 59 minutes::

    PASS  lvs          12 of 12 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 3554 s

The kit's density deck on the filled copy (``make stripe-fill-density``), against the layout of release 1.1, whose fill the ECO removed whole wherever it touched a keep-out (measured again on that layout with the density deck while the trimming was tested):

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Release 1.1
     - Release 1.2
   * - Activ
     - 35%
     - 36.40%
     - 36.48%
   * - GatPoly
     - 15%
     - 21.50%
     - 21.56%
   * - Metal1
     - 35%
     - 44.63%
     - 45.65%
   * - Metal2
     - 35%
     - 36.23%
     - 37.32%
   * - Metal3
     - 35%
     - 37.81%
     - 38.23%
   * - Metal4
     - 35%
     - 42.56%
     - 41.94%
   * - Metal5
     - 35%
     - 45.54%
     - 44.54%
   * - TopMetal1
     - 25%
     - 50.52%
     - 51.12%
   * - TopMetal2
     - 25%
     - 0% (the chip's)
     - 0% (the chip's)

Both pictures were drawn by ``make picture`` from the final DEF of this run.

.. image:: r27_final.png
   :alt: The routed and filled cpe_stripe of run r27
   :width: 240

.. image:: r27_nofill.png
   :alt: The routed cpe_stripe of run r27 with its fill hidden: placement density, the eleven SRAMs and the 168 clock gates
   :width: 240

Not run in this run: the kit's extra DRC rules at cpe_stripe (run r28 ran them on the same layout), the density rules at cpe_stripe (``make stripe-fill-density`` stands in, as the copy has no TopMetal2), ``make formal`` (run v2 on the same RTL), the mutant draws with ``--seed 2`` (``tb/README.rst``), and any extraction of the Activ and GatPoly fill.
