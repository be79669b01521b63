Runs
====

Every run of the flow that decided something is listed here, failed runs too, with a short record of its own. Figures are at the slow corner (1.08 V, 125 C) in functional mode. Until the clock tree is built, timing is with ideal clocks. The SRAM figures come from the kit's Liberty views, and from run r14 on from the platform's view of the 256x64 SRAM. From run r0 on, overflow counts the tracks over the adjusted capacity of global route, with the worst spot in parentheses. Routed figures come from the flow's own extraction, and sign-off figures are marked as such.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Cells
     - Area
   * - r01, first synthesis and placement
     - 2026-12-25
     - 5ad2f70 (RTL of 037ba50)
     - detailed placement
     - -0.72 (-0.37 after global placement)
     - -5.01 (-1.41 after global placement)
     - not run
     - not zero: 527% at the worst spot, 12% of the die over 100%
     - not run
     - 133,054, of them 22,769 registers
     - die 1593.6 x 3187.2 um (5.08 mm2), 65.6% placed
   * - r01, rerun of the same commit
     - 2026-12-25
     - 5ad2f70 (RTL of 037ba50)
     - detailed placement
     - +0.48 (-0.08 after global placement)
     - 0.00 (-0.10 after global placement)
     - -0.72 into SRAM inputs, slow corner only
     - not zero: 357% at the worst spot, 7% of the die over 100%
     - not run
     - 135,313, of them 22,838 registers
     - die 1603.2 x 3206.4 um (5.14 mm2), 64.6% placed
   * - r0, baseline of the placement closure
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - -0.48
     - -28.74
     - not run
     - not probed (placer estimate 455% at the worst spot, 11% of the die over 100%)
     - not run
     - 134,900, of them 22,811 registers
     - die 1598.4 x 3196.8 um, 3,248,449 um2 placed
   * - r1, fences at the SRAM pins
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement failed on 1,108 cells
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - about 134,900, of them 22,849 registers
     - die 1603.2 x 3206.4 um
   * - r1b, fences made legal
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - -1.40
     - -35.44
     - not run
     - 34,757 tracks (443% at the worst spot)
     - not run
     - r1's netlist
     - die 1598.4 x 3196.8 um, 3,270,637 um2 placed
   * - r2, second slew repair (rejected)
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - -2.11 (recovery)
     - -51.06
     - not run
     - 29,470 tracks
     - not run
     - 135,080, of them 22,838 registers
     - die 1598.4 x 3196.8 um, 3,249,662 um2 placed
   * - r3, repair order
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.30 (-3.44 on global route)
     - 0.00
     - not run
     - 29,445 tracks (371%)
     - not run
     - 135,313, of them 22,838 registers
     - die 1603.2 x 3206.4 um, 3,246,455 um2 placed
   * - r4, blockages in narrow gaps
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.04 (-4.35 on global route)
     - 0.00
     - not run
     - 22,453 tracks (220%)
     - not run
     - r3's netlist
     - die 1603.2 x 3206.4 um, 3,255,481 um2 placed
   * - r5, 100 um between row buffer columns
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.27 (-4.09 on global route)
     - 0.00
     - not run
     - 9,356 tracks (150%)
     - not run
     - r3's netlist
     - die 1603.2 x 3206.4 um, 3,244,364 um2 placed
   * - r6, revised RTL
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.49 (+0.46 on global route)
     - 0.00
     - not run
     - 116 tracks, no edge short
     - not run
     - 121,220, of them 22,908 registers
     - die 1569.6 x 3139.2 um, 3,123,841 um2 placed
   * - r6b, revised RTL on the r5 floorplan
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.49 (+0.49 on global route)
     - 0.00
     - not run
     - 83 tracks, no edge short
     - not run
     - r6's netlist
     - die 1569.6 x 3139.2 um, 3,122,676 um2 placed
   * - r7, column gap of 20 um (rejected)
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.23 (+0.36 on global route)
     - 0.00
     - not run
     - 329 tracks, no edge short
     - not run
     - r6's netlist
     - die 1569.6 x 3139.2 um, 3,138,013 um2 placed
   * - r8, first run to GDS
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and ECO
     - +0.22 routed
     - 0.00
     - +0.07 routed, all corners
     - 199 tracks on 153 edges, none over the raw tracks
     - 0 router, 0 antenna
     - 123,716, of them 23,332 registers
     - die 1579.2 x 3158.4 um, 3,286,997 um2
   * - r9, the platform's LEF views
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and ECO
     - +0.24 routed
     - 0.00
     - +0.045 routed
     - 228 tracks on 181 edges, none over the raw tracks
     - 0 router, 0 antenna
     - r8's netlist
     - die 1579.2 x 3158.4 um
   * - r10, rst_n as an asynchronous input
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and ECO
     - +0.05 routed, -0.049 sign-off
     - 0.00
     - +0.08 routed, +0.082 sign-off
     - 203 tracks on 170 edges, none over the raw tracks
     - 0 router, 0 antenna
     - r8's netlist
     - die 1579.2 x 3158.4 um, 3,303,846 um2
   * - r11, port buffers and reset bound by mode
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and ECO
     - +0.18 routed, -0.049 sign-off
     - 0.00
     - +0.07 routed
     - not recorded
     - 0 router, 0 antenna
     - r8's netlist
     - die 1579.2 x 3158.4 um, 3,291,408 um2
   * - r12, setup margin 0.25 ns
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and ECO
     - +0.27 routed, -0.035 sign-off
     - 0.00
     - +0.065 routed
     - not recorded
     - 0 router, 0 antenna
     - r8's netlist
     - die 1579.2 x 3158.4 um, 3,309,955 um2
   * - r13, the kit's extraction rules
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and an ECO round
     - +0.10 routed, -0.025 sign-off
     - 0.00
     - +0.08 routed
     - not recorded
     - 0 router, 0 antenna
     - r8's netlist
     - die 1579.2 x 3158.4 um, 3,311,056 um2
   * - r14, the platform's Liberty views
     - 2026-12-25
     - working copy before 3bbd6e1
     - GDS after routing and ECO
     - +0.165 routed, +0.164 sign-off
     - 0.00
     - +0.073 routed, +0.062 sign-off
     - not recorded
     - 0 router, 0 antenna
     - r8's netlist
     - die 1579.2 x 3158.4 um, 3,290,632 um2
   * - r14e, egress fence (rejected)
     - 2026-12-25
     - working copy before 3bbd6e1
     - detailed placement
     - +0.34 (-2.28 on global route)
     - 0.00
     - not run
     - 44,603 tracks (244%)
     - not run
     - r8's netlist
     - die 1579.2 x 3158.4 um, 3,172,574 um2 placed
   * - r15, final run
     - 2026-12-25
     - 3bbd6e1 (RTL of 87fd1f2)
     - GDS after routing and ECO
     - +0.110 routed, +0.050 sign-off
     - 0.00
     - +0.074 routed, +0.068 sign-off
     - 238 tracks on 161 edges, none over the raw tracks
     - 0 router, 0 antenna
     - 122,045, of them 22,960 registers; 146,004 placed
     - die 1574.4 x 3148.8 um, 3,265,564 um2, 64.4% placed and 67.2% final
   * - r16, first whole sign-off of cpe_stripe
     - 2026-12-25
     - layout of r15 (3bbd6e1, RTL of 87fd1f2)
     - sign-off, both modes, three corners
     - +0.050
     - 0.00
     - +0.068
     - none (routed)
     - 0 router, 0 DRC deck markers, LVS clean
     - 122,034 synthesized, 146,004 placed
     - die 1574.4 x 3148.8 um (4.96 mm2)
   * - r17, outline at 66% and frozen
     - 2026-12-25
     - 924fcbd (RTL of 87fd1f2)
     - GDS after routing and ECO
     - +0.205 routed (flow)
     - 0.00
     - +0.072 routed (flow)
     - 0 over the raw tracks
     - 0 router, 0 antenna
     - 122,034 synthesized
     - die 1588.8 x 3177.6 um (5.05 mm2), 65.8% final
   * - r18, sign-off on the frozen outline
     - 2026-12-25
     - layout of r17 (924fcbd, RTL of 87fd1f2)
     - sign-off, both modes, three corners: SIGNOFF PASS
     - +0.198
     - 0.00
     - +0.063
     - none (routed)
     - 0 router, 0 DRC deck markers, LVS clean
     - 122,034 synthesized, 144,394 placed
     - die 1588.8 x 3177.6 um (5.05 mm2), 65.8%
   * - p1, first layout of cpe_pair
     - 2026-12-25
     - working copy before 86ad666 (views of the r17 layout)
     - routed pair and GDS, sign-off without DRC, LVS, power and IR drop
     - -0.770 sign-off through the views
     - -45.93 sign-off through the views
     - -1.661 sign-off through the views (slow)
     - not recorded
     - 0 router in the flow, 6 Metal4 spacing in sign-off
     - 2 copies and 493 cells
     - die 3345.6 x 3348.12 um (11.20 mm2)
   * - p1, after the sign-off fixes
     - 2026-12-25
     - 86ad666 (views of the r17 layout)
     - routed pair and GDS, sign-off without DRC, LVS, power and IR drop
     - +0.183 flat, -0.764 sign-off through the views
     - 0.00 flat, -45.23 sign-off through the views
     - +0.061 flat (fast), -1.657 sign-off through the views (slow)
     - not recorded
     - 0 router, 0 in sign-off
     - 2 copies and 493 cells
     - die 3345.6 x 3348.12 um (11.20 mm2)
   * - p3, whole sign-off of cpe_pair
     - 2026-12-25
     - pair of 9bdfa64 and later, straps every 60 um, on the views of r17
     - sign-off, both modes, three corners: SIGNOFF OPEN (slack through the views, tool row)
     - -0.762 through the views, +0.183 flat
     - -
     - -1.655 through the views, +0.061 flat
     - none (routed)
     - 0 router, 0 DRC deck markers, LVS clean
     - 493 own cells, 231,552 over both levels
     - die 11.2 mm2, grid drop 0.478%
   * - r19, clock branch, ECO at sign-off's RC, views and pair constraints
     - 2026-12-25
     - 90977cb and later (RTL of 87fd1f2)
     - routed stripe, views and pair; sign-off's layout, slack, clock and electrical checks of both levels
     - +0.106 sign-off
     - 0.00
     - +0.055 sign-off
     - none (routed)
     - 0 router; DRC and LVS not run
     - 122,034 synthesized
     - die 1588.8 x 3177.6 um, 65.5%
   * - f1, metal fill of cpe_pair
     - 2026-12-25
     - 81db1fa (pair on the views of r19)
     - filled pair, the kit's density deck
     - -
     - -
     - -
     - -
     - density: 12 rules broken without fill, none filled
     - 2 copies and 493 cells
     - die 11.2 mm2
   * - r20, release sign-off of cpe_stripe
     - 2026-12-25
     - e375c30 from a clean checkout (layout of r19)
     - sign-off with ``--release``, both modes, three corners: SIGNOFF PASS
     - +0.106
     - 0.00
     - +0.055
     - none (routed)
     - 0 router, 0 DRC markers (main deck), LVS clean
     - 122,034 synthesized, 144,180 placed
     - die 1588.8 x 3177.6 um (5.05 mm2), 65.5%
   * - p4, release sign-off of cpe_pair
     - 2026-12-25
     - e375c30 from a clean checkout, filled, on the views of r20
     - sign-off with ``--release``, both modes, three corners, density rules: SIGNOFF PASS
     - +0.629 through the views
     - 0.00
     - +0.105 through the views
     - none (routed)
     - 0 router, 0 DRC markers counted with the extra and density rules (3,125 minimum-area markers inside the copies not counted), LVS clean
     - 2 copies and 493 cells
     - die 11.2 mm2, grid drop 0.478%
   * - v1, SBY proofs of the halo link
     - 2026-12-25
     - b26131c (RTL and proofs of 87fd1f2)
     - ``make formal``, nine tasks: 7 proofs proved, 2 covers reached, in 5 min 23 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r21, fill in the ECO, grounded fill model, clock tree of ``sg13g2_buf_4`` and up
     - 2026-12-26
     - d2456cf (RTL of 87fd1f2)
     - GDS with fill; project's timing with the fill, both modes, three corners
     - +0.106 with the fill, +0.253 without
     - 0.00
     - +0.054 without the fill, +0.088 with it
     - none (routed)
     - 0 router; 0 DRC markers with the kit's main deck and extra rules, LVS clean (sign-off drc and lvs alone)
     - 122,034 synthesized, 716,368 metal fill shapes
     - die 1588.8 x 3177.6 um (5.05 mm2), design area 3,292,981 um2
   * - f2, cpe_pair from the filled views, fill of its margin, seam clips
     - 2026-12-26
     - 21c0540 (views of r21)
     - filled pair, the kit's density deck; the main deck and extra rules on three clips across the seam
     - +0.106 flat
     - -
     - +0.088 flat
     - -
     - density: no rule broken; seam: no marker away from the clips' cut edges
     - 2 copies and the pair's cells
     - die 11.2 mm2
   * - r22, release sign-off of cpe_stripe
     - 2026-12-26
     - 21c0540 from a clean checkout (layout of r21)
     - sign-off with ``--release``, both modes, three corners: SIGNOFF PASS
     - +0.321 without the fill (sign-off), +0.106 with it
     - 0.00
     - +0.049 without the fill (sign-off), +0.088 with it
     - none (routed)
     - 0 router, 0 DRC markers (main deck, with the fill), LVS clean
     - 122,034 synthesized, 147,776 placed
     - die 1588.8 x 3177.6 um (5.05 mm2), 66.5%
   * - p5, release sign-off of cpe_pair
     - 2026-12-26
     - 21c0540 from a clean checkout, filled in its margin, on the views of r22
     - sign-off with ``--release``, both modes, three corners, density rules: SIGNOFF PASS
     - +0.533 through the views
     - 0.00
     - +0.152 through the views
     - none (routed)
     - 0 router, 0 DRC markers counted with the extra and density rules, LVS clean
     - 2 copies and 494 cells
     - die 11.2 mm2, grid drop 0.485%
   * - s1, seam check over the whole seam of the release 1.1 pair
     - 2026-12-26
     - 6700509, on the filled pair GDS of p5
     - the main deck and extra rules on eight overlapping clips that cover the seam
     - -
     - -
     - -
     - -
     - 0 markers in the cores of the eight clips
     - 2 copies and 494 cells
     - die 3345.6 x 3348.12 um
   * - r23, clock gates on the load conditions
     - 2026-12-26
     - 2ca474f (RTL), 4fb7d92 (flow)
     - routed and filled; sign-off power, slack, clocks and electrical
     - +0.289 without the fill (sign-off), +0.102 with it
     - 0.00
     - +0.058 without the fill (sign-off)
     - none (routed)
     - 0 router
     - 118,197 synthesized
     - die 1588.8 x 3177.6 um, 66%, 150.1 mW
   * - r24, planned reset tree
     - 2026-12-26
     - a277aa5
     - whole sign-off, not a release, passed up to lvs; DRC with the extra rules stopped without a verdict
     - +0.291 without the fill (sign-off), +0.109 with it
     - 0.00
     - +0.046 without the fill (sign-off), +0.080 with it
     - none (routed)
     - 0 router, LVS clean
     - 118,197 synthesized
     - 66.6%, 151.8 mW
   * - r25, fill trimmed to the keep-outs
     - 2026-12-26
     - c50823a
     - routed and filled; project checks
     - +0.109 with the fill
     - 0.00
     - +0.050 without the fill, +0.080 with it
     - none (routed)
     - 0 router
     - 118,197 synthesized
     - 66.6%, Metal2 density 37.3%
   * - t1, ``sg13g2_buf_2`` allowed in the clock tree (rejected)
     - 2026-12-26
     - r24 with one setting changed, not committed
     - routed and filled; check-clock, sign-off power
     - +0.102 with the fill (flow)
     - 0.00
     - +0.078 without the fill (flow)
     - none (routed)
     - not run
     - 118,197 synthesized
     - 150.5 mW; slow insertion delay 2.896 ns
   * - v2, SBY proofs of the halo link on the gated RTL
     - 2026-12-26
     - RTL of 2ca474f
     - nine proofs and covers
     - -
     - -
     - -
     - -
     - -
     - -
     - 6 min 44 s
   * - r26, release sign-off of cpe_stripe (failed)
     - 2026-12-26
     - 4254fd2 from a clean checkout
     - sign-off with ``--release``: SIGNOFF FAIL on the record alone (wire length 7.7% over the recorded figure)
     - +0.291 without the fill (sign-off)
     - 0.00
     - +0.046 without the fill (sign-off)
     - none (routed)
     - 0 router, 0 DRC markers (main deck), LVS clean
     - 118,186 synthesized, 143,961 placed
     - 66.6%, 151.8 mW
   * - p6, release sign-off of cpe_pair (failed)
     - 2026-12-26
     - 4254fd2 from a clean checkout, on the views of r26
     - sign-off with ``--release``: SIGNOFF FAIL on levels alone, because r26 failed; check-seam-bad stopped
     - +0.359 through the views
     - 0.00
     - +0.146 through the views
     - none (routed)
     - 0 router, 0 DRC markers counted with the extra and density rules, LVS clean
     - 2 copies and 494 cells
     - die 11.2 mm2, 303.7 mW
   * - r27, release sign-off of cpe_stripe
     - 2026-12-26
     - 3bd1978 from a clean checkout (layout of r25)
     - sign-off with ``--release``, both modes, three corners: SIGNOFF PASS
     - +0.291 without the fill (sign-off), +0.109 with it
     - 0.00
     - +0.046 without the fill (sign-off), +0.080 with it
     - none (routed)
     - 0 router, 0 DRC markers (main deck, with the fill), LVS clean
     - 118,186 synthesized, 143,961 placed
     - die 1588.8 x 3177.6 um (5.05 mm2), 66.6%, 151.8 mW
   * - p7, release sign-off of cpe_pair
     - 2026-12-26
     - 3bd1978 from a clean checkout, filled in its margin, on the views of r27
     - sign-off with ``--release``, both modes, three corners, density rules: SIGNOFF PASS
     - +0.359 through the views
     - 0.00
     - +0.146 through the views
     - none (routed)
     - 0 router, 0 DRC markers counted with the extra and density rules, LVS clean
     - 2 copies and 494 cells
     - die 11.2 mm2, grid drop 0.363%, 303.7 mW
   * - r28, DRC with the kit's extra rules on the release layout
     - 2026-12-26
     - the GDS of r26, byte for byte that of r27
     - sign-off drc and lvs, not a release: 862 rules (main deck, extra and well rules)
     - -
     - -
     - -
     - -
     - 0 DRC markers, LVS clean
     - 118,186 synthesized, 143,961 placed
     - 59 minutes
   * - a1, power by unit with the logic, on the release layout
     - 2026-12-26
     - 054f234, on the power check of a rebuild of r27's layout
     - ``make power-report``, ``make power-report-bad`` and the small netlist's check
     - -
     - -
     - -
     - -
     - -
     - 114,739 logic cells, 161,825 filler cells
     - 151.8 mW, 19.0% without a unit
   * - r29, spare cells
     - 2026-12-26
     - 699ac4a (RTL of 2ca474f)
     - routed and filled stripe, GDS; sign-off's slack and electrical checks, not a release
     - +0.269 sign-off, +0.101 with the fill
     - 0.00
     - +0.050 sign-off (fast), +0.069 with the fill
     - 495 gcell edges over the adjusted capacity by 852 tracks, all with free tracks
     - 0 router; DRC and LVS not run
     - 118,186 synthesized, 144,429 placed and 3,775 spare cells
     - die 1588.8 x 3177.6 um (5.05 mm2), 67.72% with spare cells, 66.63% without

   * - r30, spare outputs kept reachable, two BUF_4 a cluster
     - 2026-12-26
     - 79a8ae0 (RTL of 2ca474f)
     - whole sign-off of cpe_stripe, not a release; all but the record pass
     - +0.340 sign-off
     - 0.00
     - +0.062 sign-off (fast)
     - not read
     - 0 router; DRC and LVS pass
     - 118,186 synthesized, 146,459 placed, of them 3,926 spare cells
     - die 1588.8 x 3177.6 um (5.05 mm2), 67.55% with spare cells, 66.42% without
   * - e1, the drill bound to the spares of run r29
     - 2026-12-26
     - working tree of 4cac2e3
     - drill routed and spliced; sign-off slack and electrical of cpe_stripe_eco
     - -12.028 sign-off
     - -59.44 over 8 ends
     - +0.049 sign-off
     - scratch route only
     - 0 router on the whole layout
     - 159 spares, 1 buffer
     - as run r29
   * - e2, along the data flow, loads split by four
     - 2026-12-26
     - working tree of 4cac2e3
     - as e1
     - -11.576 sign-off
     - -49.99 over 8 ends
     - +0.062 sign-off
     - scratch route only
     - 0 router
     - 159 spares, 50 buffers
     - as run r29
   * - e3, choice last in the RTL, buffered nets, moves on an estimate
     - 2026-12-26
     - 4cac2e3 (bound on run r30)
     - as e1
     - -3.541 sign-off
     - -12.31 over 4 ends
     - +0.062 sign-off
     - scratch route only
     - 0 router
     - 160 spares, 149 buffers
     - as run r30
   * - e4, the estimate without buffers
     - 2026-12-26
     - working tree of 4cac2e3
     - as e1
     - -5.283 sign-off
     - -19.37 over 4 ends
     - +0.062 sign-off
     - scratch route only
     - 0 router
     - 160 spares, 151 buffers
     - as run r30
   * - e5, moves of every cell of the change on the layout's connections
     - 2026-12-26
     - 4dfaadd
     - as e1; the drill in the build
     - -2.577 sign-off, -2.443 with unchanged tie nets kept
     - -6.38 over 4 ends
     - +0.062 sign-off
     - scratch route only
     - 0 router
     - 160 spares, 149 buffers
     - as run r30
   * - e6, a register stage in the drill's pool
     - 2026-12-26
     - 779a504 (frozen exceptions of a691a05)
     - drill routed and spliced; sign-off bench, coverage, mutants, slack, electrical, equiv and frozen of cpe_stripe_eco
     - +0.333 sign-off, +0.114 with the fill
     - 0.00
     - +0.062 sign-off
     - scratch route only
     - 0 router
     - 143 spares, 137 buffers
     - as run r30
   * - r31, release sign-off of cpe_stripe
     - 2026-12-26
     - ad064c0 from a clean checkout (layout of r30 byte for byte)
     - sign-off with ``--release``, both modes, three corners: SIGNOFF PASS
     - +0.340 without the fill (sign-off), +0.116 with it
     - 0.00
     - +0.062 without the fill (sign-off), +0.093 with it
     - none (routed)
     - 0 router, 0 DRC markers (main deck, with the fill), LVS clean
     - 118,186 synthesized, 146,459 placed, of them 3,926 spare cells
     - die 1588.8 x 3177.6 um (5.05 mm2), 67.55% (66.42% without spare cells), 156.1 mW
   * - p8, release sign-off of cpe_pair
     - 2026-12-26
     - ad064c0 from a clean checkout, filled in its margin, on the views of r31
     - sign-off with ``--release``, both modes, three corners, density rules: SIGNOFF PASS
     - +0.406 through the views
     - 0.00
     - +0.126 through the views
     - none (routed)
     - 0 router, 0 DRC markers counted with the extra and density rules, LVS clean
     - 2 copies and 494 cells
     - die 11.2 mm2, grid drop 0.374%, 312.4 mW
   * - e7, release sign-off of cpe_stripe_eco
     - 2026-12-26
     - ad064c0 from a clean checkout, on the layout of r31
     - sign-off with ``--release``: every check but the record passes, SIGNOFF FAIL (die_aspect never recorded)
     - +0.333 sign-off, +0.114 with the fill
     - 0.00
     - +0.062 sign-off
     - scratch route only
     - 0 router, 0 DRC markers (main deck), LVS clean
     - 143 spares, 137 buffers
     - as run r31, 156.3 mW
   * - e8, release sign-off of cpe_stripe_eco, record fixed
     - 2026-12-27
     - 56b359a in the checkout of r31, on its layout
     - sign-off with ``--release``: SIGNOFF PASS; the change flow's checks pass
     - +0.334 sign-off, +0.114 with the fill
     - 0.00
     - +0.062 sign-off
     - scratch route only
     - 0 router, 0 DRC markers (main deck), LVS clean
     - 143 spares, 137 buffers
     - as run r31, 156.2 mW
   * - r32, 8-lane rebuild from the sources of release 1.4
     - 2026-12-27
     - b7e8add
     - filled GDS, ``make eco-digest``
     - as run r31
     - 0.00
     - as run r31
     - as run r31
     - as run r31
     - 118,186 synthesized (netlist byte for byte release 1.3's)
     - DEF and GDS byte for byte release 1.3's
   * - e9, drill rebuilt on run r32, and the kit's extra DRC rules
     - 2026-12-27
     - f424fb5
     - drill change; sign-off drc with the extra rules
     - as run e8
     - 0.00
     - as run e8
     - scratch route only
     - 0 DRC markers with the main deck and the extra rules (862 rules)
     - 143 spares, 137 buffers
     - DEF and GDS byte for byte the release run's drill
   * - l1, first layout of cpe_stripe_l4
     - 2026-12-27
     - f0d751d (RTL of the working tree, 71,037 cells)
     - filled GDS
     - +0.105 after the ECO
     - 0.00
     - +0.052
     - 1,938 tracks (none over the raw capacity)
     - 3,376 router violations, 0 after detailed route
     - 89,380 placed and 3,120 spare cells
     - die 1344.0 x 2688.0 um, 69.23% (over 68%), insertion 3.077 ns (over 3.0)
   * - l2, growth 13.5%, SRAM clock and branch rule
     - 2026-12-27
     - b7e8add (working tree)
     - filled GDS
     - +0.134 after the ECO
     - 0.00
     - +0.067
     - 3,945 tracks
     - 0 router
     - 89,134 and 3,068 spare cells
     - die 1372.8 x 2745.6 um, 66.34% (65.15% without spare cells)
   * - l3, placement density 0.66
     - 2026-12-27
     - b7e8add, RTL of 0f08169
     - filled GDS
     - +0.101 after the ECO
     - 0.00
     - +0.044
     - 2,122 tracks
     - 0 router
     - 90,636 and 3,016 spare cells
     - as l2, 66.68% (65.51%); one cell 151.1 um from a spare cluster
   * - l4, spare reach 130 um
     - 2026-12-27
     - 390fb1d; the freeze at 1a5d6c3 rebuilds it byte for byte
     - filled GDS; sign-off layout checks
     - +0.109 after the ECO, +0.270 sign-off
     - 0.00
     - +0.083, +0.079 sign-off
     - 1,766 tracks
     - 0 router
     - 71,869 synthesized, 90,873 placed and 3,588 spare cells
     - as l2, 66.88% (65.48%)
   * - d1, whole sign-off of run l4
     - 2026-12-27
     - 1a5d6c3 (RTL before d90ac20, netlist the same)
     - every check: SIGNOFF FAIL on mutants (names behind a define) and record (no row yet), both answered since
     - +0.270 sign-off
     - 0.00
     - +0.079 sign-off
     - none (routed)
     - 0 DRC markers with the main deck and the extra rules, LVS clean
     - 71,858 synthesized
     - die 3.77 mm2, drop 0.091%, 100.1 mW
   * - d2, whole sign-off of run l4 again
     - 2026-12-27
     - 04b27e9 (RTL of d90ac20, layout of run l4)
     - every check: SIGNOFF PASS, not a release
     - +0.270 sign-off
     - 0.00
     - +0.079 sign-off
     - none (routed)
     - 0 DRC markers with the main deck and the extra rules, LVS clean
     - 71,858 synthesized
     - as run d1
   * - q1, first build of cpe_pair_l4
     - 2026-12-27
     - 18ef378 on the views of run l4
     - pair routed and filled; the project's checks
     - +0.109 flat with the fill
     - 0.00
     - +0.096 flat with the fill
     - none (routed)
     - 0 router
     - 2 copies
     - die 2913.6 x 2916.12 um, grid drop 0.264%
   * - q2, whole sign-off of cpe_pair_l4
     - 2026-12-27
     - eb5a2d7, on pair q1 and the views of run l4
     - every check, density rules too: SIGNOFF PASS, not a release
     - +0.404 through the views
     - 0.00
     - +0.130 through the views
     - none (routed)
     - 0 DRC markers with the extra and density rules, LVS clean
     - 2 copies and 494 cells
     - die 8.50 mm2, grid drop 0.264%, 200.3 mW
   * - r33, release sign-off of cpe_stripe (release 1.4)
     - 2026-12-27
     - 71ce87b, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.340 sign-off
     - 0.00
     - +0.062 sign-off
     - as run r31
     - 0 DRC markers with the main deck, LVS clean
     - 118,186 synthesized, 146,459 placed
     - DEF and GDS byte for byte release 1.3's, 156.1 mW
   * - p9, release sign-off of cpe_pair (release 1.4)
     - 2026-12-27
     - 71ce87b, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.406 through the views
     - 0.00
     - +0.126 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.374%, 312.4 mW
   * - e10, release sign-off of cpe_stripe_eco (release 1.4)
     - 2026-12-27
     - 71ce87b, clean checkout
     - drill change; every check, ``--release``: SIGNOFF PASS
     - +0.334 sign-off
     - 0.00
     - +0.062 sign-off
     - scratch route only
     - 0 DRC markers with the main deck, LVS clean
     - 118,289 synthesized
     - GDS byte for byte run e9's, 156.2 mW
   * - d3, release sign-off of cpe_stripe_l4 (release 1.4)
     - 2026-12-27
     - 71ce87b, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.270 sign-off
     - 0.00
     - +0.079 sign-off
     - as run l4
     - 0 DRC markers with the main deck, LVS clean
     - 71,858 synthesized, 94,461 placed
     - DEF and GDS byte for byte run l4's, 100.1 mW
   * - q3, release sign-off of cpe_pair_l4 (release 1.4)
     - 2026-12-27
     - 71ce87b, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.404 through the views
     - 0.00
     - +0.130 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.263%, 200.3 mW
   * - r34, cpe_stripe from the mended RTL
     - 2026-12-27
     - 02b91b4 (RTL freeze 92314b2); one synthesis draw at 4e42987 before it
     - filled GDS; CI's sign-off layout checks and project checks
     - +0.12 after the ECO, +0.251 sign-off, +0.108 with the fill
     - 0.00
     - +0.09 after the ECO, +0.060 sign-off
     - 484 tracks after incremental routing
     - 0 router, 0 antenna
     - 118,474 synthesized, 145,082 placed and 3,926 spare cells
     - 68.10% with spare cells (over 68%), 66.97% without; one draw gave 68.24%
   * - l5, cpe_stripe_l4 from the mended RTL
     - 2026-12-27
     - 02b91b4 (RTL freeze 92314b2)
     - filled GDS; CI's sign-off layout checks and project checks
     - +0.14 after the ECO
     - 0.00
     - +0.06 after the ECO
     - 322 tracks after incremental routing
     - 0 router, 0 antenna
     - 71,690 synthesized, 91,545 placed and 141 spare clusters
     - 67.30% with spare cells, 65.88% without
   * - r35, cpe_stripe of release 1.5 with the reset tree's lighter leaves, and its release sign-off
     - 2026-12-27
     - 0f7f680, clean checkout; rebuilt byte for byte at df676bb
     - every check, ``--release``: SIGNOFF PASS
     - +0.11 after the ECO, +0.269 sign-off, +0.107 with the fill
     - 0.00
     - +0.09 after the ECO, +0.067 sign-off
     - 178 tracks after incremental routing
     - 0 router, 0 antenna; 0 DRC markers with the main deck, LVS clean
     - 118,463 synthesized, 147,301 placed
     - 67.51% with spare cells, 66.38% without; 154.8 mW
   * - p10, release sign-off of cpe_pair (release 1.5)
     - 2026-12-27
     - 0f7f680, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.375 through the views
     - 0.00
     - +0.137 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.371%, 309.8 mW
   * - l6, cpe_stripe_l4 of release 1.5 with the reset tree's lighter leaves
     - 2026-12-27
     - 0f7f680; rebuilt byte for byte at df676bb (run d4)
     - filled GDS
     - +0.10 after the ECO
     - 0.00
     - +0.10 after the ECO
     - 301 tracks after incremental routing
     - 0 router, 0 antenna
     - 71,679 synthesized, 95,385 placed
     - 66.95% with spare cells, 65.52% without
   * - d4, release sign-off of cpe_stripe_l4 (release 1.5)
     - 2026-12-28
     - df676bb, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.252 sign-off
     - 0.00
     - +0.059 sign-off
     - as run l6
     - 0 DRC markers with the main deck, LVS clean
     - 71,679 synthesized, 95,385 placed
     - DEF and GDS byte for byte run l6's, 100.5 mW
   * - q4, release sign-off of cpe_pair_l4 (release 1.5)
     - 2026-12-28
     - df676bb, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.377 through the views
     - 0.00
     - +0.107 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.262%, 201.2 mW
   * - r36, release sign-off of cpe_stripe (release 1.5), one release run
     - 2026-12-28
     - 51ead2c, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.269 sign-off, +0.107 with the fill
     - 0.00
     - +0.067 sign-off
     - as run r35
     - 0 DRC markers with the main deck, LVS clean
     - 118,463 synthesized, 147,301 placed
     - DEF and GDS byte for byte run r35's, 154.8 mW
   * - p11, release sign-off of cpe_pair (release 1.5), one release run
     - 2026-12-28
     - 51ead2c, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.375 through the views
     - 0.00
     - +0.137 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.371%, 309.8 mW
   * - d5, release sign-off of cpe_stripe_l4 (release 1.5), one release run
     - 2026-12-28
     - 51ead2c, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.252 sign-off
     - 0.00
     - +0.059 sign-off
     - as run l6
     - 0 DRC markers with the main deck, LVS clean
     - 71,679 synthesized, 95,385 placed
     - DEF and GDS byte for byte run l6's, 100.5 mW
   * - q5, release sign-off of cpe_pair_l4 (release 1.5), one release run
     - 2026-12-28
     - 51ead2c, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.377 through the views
     - 0.00
     - +0.107 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.262%, 201.2 mW
   * - r37, cpe_stripe of release 1.6 with the early free of wide ring rows
     - 2026-12-28
     - RTL of 569d7f7 in a working build; rebuilt byte for byte at 305a08a
     - filled GDS
     - +0.101 after the ECO
     - 0.00
     - +0.058 after the ECO
     - 361 tracks after incremental routing
     - 0 router, 0 antenna
     - 118,812 synthesized, 147,972 placed
     - 67.53% with spare cells, 66.40% without
   * - l7, cpe_stripe_l4 of release 1.6 with the early free of wide ring rows
     - 2026-12-28
     - RTL of 569d7f7 in a working build; rebuilt byte for byte at 305a08a
     - filled GDS
     - +0.100 after the ECO
     - 0.00
     - +0.066 after the ECO
     - 232 tracks after incremental routing
     - 0 router, 0 antenna
     - 71,873 synthesized, 93,169 placed
     - 66.45% with spare cells, 65.06% without
   * - r38, release sign-off of cpe_stripe (release 1.6), one release run
     - 2026-12-28
     - 305a08a, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.296 sign-off, +0.101 with the fill
     - 0.00
     - +0.054 sign-off
     - as run r37
     - 0 DRC markers with the main deck, LVS clean
     - 118,812 synthesized, 147,972 placed
     - DEF and GDS byte for byte run r37's, 154.2 mW
   * - p12, release sign-off of cpe_pair (release 1.6), one release run
     - 2026-12-28
     - 305a08a, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.435 through the views
     - 0.00
     - +0.122 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.369%, 308.6 mW
   * - d6, release sign-off of cpe_stripe_l4 (release 1.6), one release run
     - 2026-12-28
     - 305a08a, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.298 sign-off
     - 0.00
     - +0.065 sign-off
     - as run l7
     - 0 DRC markers with the main deck, LVS clean
     - 71,873 synthesized, 93,169 placed
     - DEF and GDS byte for byte run l7's, 99.7 mW
   * - q6, release sign-off of cpe_pair_l4 (release 1.6), one release run
     - 2026-12-28
     - 305a08a, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.318 through the views
     - 0.00
     - +0.129 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.261%, 199.5 mW
   * - r42, cpe_stripe of release 1.7 with the earlier wide-row count and the fifth ring row
     - 2026-12-30
     - RTL of 9c69128 in the clean build of the release run of 3a93417
     - filled GDS
     - +0.110 after the ECO
     - 0.00
     - +0.067 after the ECO
     - 173 tracks after incremental routing
     - 0 router, 0 antenna
     - 118,486 synthesized, 146,101 placed
     - 67.45% with spare cells, 66.30% without
   * - l9, cpe_stripe_l4 of release 1.7 with the earlier wide-row count and the fifth ring row
     - 2026-12-30
     - RTL of 9c69128 in the clean build of the release run of 3a93417
     - filled GDS
     - +0.104 after the ECO
     - 0.00
     - +0.066 after the ECO
     - 44 tracks after incremental routing
     - 0 router, 0 antenna
     - 71,752 synthesized, 95,071 placed
     - 66.72% with spare cells, 65.32% without
   * - r43, release sign-off of cpe_stripe (release 1.7), one release run
     - 2026-12-30
     - 3a93417, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.270 sign-off, +0.110 with the fill
     - 0.00
     - +0.064 sign-off
     - as run r42
     - 0 DRC markers with the main deck, LVS clean
     - 118,486 synthesized, 146,101 placed
     - layout r42, built in the same run, 157.2 mW
   * - p15, release sign-off of cpe_pair (release 1.7), one release run
     - 2026-12-30
     - 3a93417, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.493 through the views
     - 0.00
     - +0.134 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.376%, 314.5 mW
   * - d9, release sign-off of cpe_stripe_l4 (release 1.7), one release run
     - 2026-12-30
     - 3a93417, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.304 sign-off
     - 0.00
     - +0.063 sign-off
     - as run l9
     - 0 DRC markers with the main deck, LVS clean
     - 71,752 synthesized, 95,071 placed
     - layout l9, built in the same run, 99.3 mW
   * - q9, release sign-off of cpe_pair_l4 (release 1.7), one release run
     - 2026-12-30
     - 3a93417, clean checkout
     - every check, ``--release``: SIGNOFF PASS
     - +0.506 through the views
     - 0.00
     - +0.117 through the views
     - none (routed)
     - 0 DRC markers with the main, extra and density rules, LVS clean
     - 2 copies
     - grid drop 0.260%, 198.8 mW

The names r39 to r41, l8, p13, p14, d7, d8, q7 and q8 went to runs of release 1.7's RTL whose build was lost before they were recorded (``r28_release17.rst``). They are not used.

Records
-------

* ``r01_first_synthesis_placement.rst``: the first synthesis and placement at ``LANES = 8``, the cells by unit, the choice of ``LANES``, and why the first placement cannot route.
* ``r02_placement_closure.rst``: runs r0 to r7, which close the placement on the read path, the SRAM input slews and the congestion at the row buffer stack.
* ``r03_first_routed_stripe.rst``: runs r8 to r15, which add the clock tree, routing, antenna repair, the ECO stage and the GDS stream, and bring the flow's timing into line with sign-off.
* ``r04_first_signoff.rst``: run r16, the first whole sign-off of cpe_stripe, and run r17, which sizes the outline for 66% and freezes it with the RTL.
* ``r05_pair.rst``: run p1, the first layout of cpe_pair, its sign-off findings and their fixes, the timing through the copies' views against flat timing, and the flat timing of the pair.
* ``r06_signoff_pass.rst``: run r18, the sign-off of cpe_stripe on the frozen outline, which passes and records its figures in ``runs/signoff.csv``.
* ``r07_pair_signoff.rst``: runs p2 and p3, the whole sign-off of cpe_pair, the grid's drop at 80 and 60 um, and the one open item.
* ``r08_closure.rst``: run r19, the port registers' clock branch, the SRAM clock hookup, the ECO at sign-off's RC, the views' Liberty and the pair's virtual clock.
* ``r09_fill.rst``: run f1, the metal fill of cpe_pair and the kit's density rules.
* ``r10_release.rst``: runs r20 and p4, the release sign-off of both levels from a clean checkout, and the project's checks on that build.
* ``r11_formal.rst``: run v1, the SBY proofs of the halo link on the released RTL.
* ``r12_fill.rst``: runs r21 and f2, the metal fill of cpe_stripe in every ECO round, its timing as grounded fill, the clock tree with the fill, the copy's density and keep-outs, DRC with the extra rules, and the pair filled in its margin with the seam clips.
* ``r13_release.rst``: runs r22 and p5, the release sign-off of release 1.1 from a clean checkout, and the project's checks on that build.
* ``r14_seam.rst``: run s1, the seam check of cpe_pair over the whole seam in overlapping clips, on the pair of release 1.1.
* ``r15_power.rst``: runs r23 to r25 and t1, the clock gates on the registers' load conditions, the power by kind, unit and register group before and after, the planned reset tree, the trimmed fill, the tree with ``sg13g2_buf_2`` that was rejected, run v2 and the mutant draws of the gated RTL.
* ``r16_release.rst``: runs r26, p6, r27, p7 and r28, the release sign-off of release 1.2 from a clean checkout, the failed first attempt and its two fixes, the project's checks on that build, and the kit's extra DRC rules on the same layout.
* ``r18_power_units.rst``: run a1, the power report with the filler cells in a row of their own and every logic cell in a unit by its name or its register cones, on the release 1.2 layout.
* ``r19_drill.rst``: run r30, which keeps room above the spare outputs and gives each cluster two BUF_4, with its whole sign-off, and runs e1 to e6, the drill change made metal-only, the setup miss of its first form and the register stage that meets it.
* ``r20_release.rst``: runs r31, p8, e7 and e8, the release sign-off of release 1.3 from a clean checkout, the drill level's record fixed and signed off again, the project's checks and the power on that build.
* ``r21_derivative.rst``: runs l1 to l4, the first layouts of the four-lane derivative cpe_stripe_l4, its first whole sign-off d1, and runs r32 and e9, which rebuild release 1.3's macro and drill from the same sources.
* ``r22_pair_l4.rst``: run q1, the first build of cpe_pair_l4, its whole sign-off q2, and the project's checks on the derivative and on cpe_stripe again.
* ``r23_release14.rst``: runs r33, p9, e10, d3 and q3, the release sign-off of release 1.4 from a clean checkout, with the derivative's digests and the project's checks on both macros.
* ``r24_mend.rst``: the mend of the halo capture and the fused-pass rate, its tests and review, and runs r34 and l5, the layouts of both macros from the mended RTL, with the utilization miss of r34.
* ``r25_release15.rst``: runs r35, p10, l6, d4 and q4, release 1.5's layouts of the mended RTL with the reset tree's lighter leaves, their sign-off with ``--release`` level by level in two clean checkouts, the spare check's trace through delay cells, and the memory fault that stopped the one-run release sign-off.
* ``r26_release15_run.rst``: runs r36, p11, d5 and q5, the one-run release sign-off of release 1.5 from a clean checkout, with the project's checks on both macros, and the bad input of the equivalence check that CI found without an answer.
* ``r27_release16.rst``: runs r37, l7, r38, p12, d6 and q6, release 1.6's early free of wide ring rows with the pair test that failed before it, its layouts and the one-run release sign-off from a clean checkout.
* ``r28_release17.rst``: runs r42, l9, r43, p15, d9 and q9, release 1.7's earlier count of wide rows and fifth ring row after a pooled layer with the tests that failed before them, its layouts and the one-run release sign-off from a clean checkout.
* ``r17_spares.rst``: run r29, the spare cells of release 1.3, their grid, the pockets at the west edge that the floorplan now blocks, and the layout's timing, clock, scan and utilization against release 1.2.

The log excerpts that these records quote are in ``tools/logs/``, one file for each record.
