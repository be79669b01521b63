The pair cpe_pair_l4 and the project's checks on the derivative
===============================================================

Run q1 is the first build of cpe_pair_l4, two abutted copies of cpe_stripe_l4, from the views of run l4 (``make LEVEL=cpe_stripe_l4 handoff pair pair-fill``, build in ``build/l4``). The pair's scripts are cpe_pair's. They take the block's name, views and build folder from ``PAIR_BLOCK``, ``PAIR_VIEWS`` and ``PAIR_BUILD``, whose defaults are cpe_pair's, and the block's size from its LEF. The pair's die is 2913.6 x 2916.12 um, the copies with a margin of 84 um round them, and its TopMetal2 straps are fed at 94 points on each rail at the west and east edges.

The views of the derivative carry the name cpe_stripe_l4 in every file: ``cpe_stripe_l4.gds``, ``.lef``, ``.v``, ``_slow.lib``, ``_typ.lib``, ``_fast.lib`` and their SPEF files, the latency files, the SDC of both modes and ``cpe_stripe_l4_spares.csv``. They were built from run l4's layout and rebuilt after the outline was frozen, which gave the same LEF, Liberty and pair DEF.

Project checks
--------------

Every project check ran on the derivative with its bad input, and on cpe_stripe again after the scripts took their names and folders from the level. cpe_stripe's checks gave release 1.3's verdicts and figures. On the derivative:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - cpe_stripe_l4 (run l4, pair q1)
   * - check-scan
     - 8 chains, equal within one flop, shift through every chain
     - 2,062 and 2,063 flip-flops, passes
   * - check-reset
     - no control output unknown after reset
     - passes
   * - check-clock
     - insertion 3.0 ns, skew 0.6 ns, port registers within 0.1 ns
     - 2.787, 1.795, 1.233 ns; 0.311, 0.214, 0.164 ns; 0.019, 0.013, 0.009 ns
   * - check-utilization
     - 64 to 68%
     - 66.88% with spare cells, 65.48% without
   * - check-spares
     - the rules of release 1.3
     - 138 clusters, every cell within 136.6 um of one
   * - check-fill-timing
     - 0 ns in both modes at three corners, with the fill grounded
     - setup +0.109 ns at slow, hold +0.096 ns at fast
   * - fill-capacitance
     - a net beside fill gains capacitance
     - the fill adds 12.39% of the wire capacitance
   * - fill-power
     - 120 mW
     - 102.5 mW with the fill, sign-off's activity
   * - check-fill-keepout
     - no fill in the keep-outs
     - passes
   * - check-liberty
     - 50 ps at every port
     - 2.9, 1.5 and 1.1 ps at slow, typical and fast
   * - check-current
     - the technology LEF's DC limits
     - worst 22.3% of the limit, on run d1's currents
   * - check-pair
     - every halo pin meets its partner without routing
     - 29 of 29
   * - check-topmetal2
     - 5 um between wide TopMetal2 lines that run side by side
     - passes
   * - check-halo
     - halo hops meet setup and hold through the views
     - passes in both modes at three corners, hold +0.464 ns or more at fast
   * - ``make pair-flat-timing``
     - 0 ns, both copies flat with their fill
     - setup +0.109 ns, hold +0.096 ns, halo hold +0.395 ns
   * - check-seam
     - no marker across the seam
     - 7 clips pass
   * - ``make stripe-fill-density``
     - every density rule but TopMetal2's
     - only TM2.c broken
   * - power-report
     - sign-off's power by kind and unit
     - 100.094 mW

Every bad input failed as it must. fill-power's bad input is the level's limit less 70 mW (50 mW here, 100 mW at cpe_stripe), which the filled power must exceed.

At run l3 the pair's flat timing missed by 0.017 ns at the slow corner on ``m0_axis_tready`` to ``u_egress.m_axis_tdata[12]``, because the pair's port buffer adds 0.141 ns to that input. At run l4 the pair's worst flat slack equals the block's own. The path is the one to watch if the block's margin shrinks.

The pair's grid drop, from sign-off's ``grid``, ``power`` and ``ir`` checks on the committed configuration, is 0.264% on VDD and 0.250% on VSS at 200.3 mW, against 0.5%.

Sign-off of cpe_pair_l4 (run q2)
--------------------------------

Run q2 is ``signoff run signoff/cpe_pair_l4.toml`` at commit eb5a2d7 on pair q1, filled in its margin, after the level's first record run and run d2 of the copy. It is not a release. It gives SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 36 s
    PASS  ir           2 of 2 items passed, 124 s
    PASS  lvs          10 of 10 items passed, 547 s
    PASS  mutants      2 of 2 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1852 s
            note: black boxes, not checked inside: cpe_stripe_l4 (passed in build/signoff/cpe_stripe_l4/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair_l4: 30 passed; not applicable: frozen, rebuilt, goals, faults

Through the views and the virtual clock at the copies' register arrival, the pair's ports keep +0.404 ns of setup and +0.130 ns of hold. Its DRC ran the main deck, the extra rules and the density rules on the pair filled in its margin. The grid drops 0.264% on VDD and 0.250% on VSS at 200.3 mW, and ``make LEVEL=cpe_stripe_l4 check-current-pair`` on this run's currents passes with the worst segment at 20.7% of its limit.

An earlier start of this sign-off ran beside run d2 of the copy, whose report it reads for ``lvs`` and ``levels``, and stopped with an error in ``lvs`` because that report was being rewritten. It was stopped, and run q2 started after run d2 had passed.

Not run: ``stripe-fill-rules``, ``stripe-fill-clip`` and ``pair-fill-density`` on the derivative, and no release sign-off of either derivative level.
