Release run
===========

Runs r20 (cpe_stripe) and p4 (cpe_pair) are the release run of commit e375c30, from a clean checkout with an empty ``build/``, on the frozen RTL (87fd1f2) and outline::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1

The target built cpe_stripe from synthesis to GDS with its ECO, the hand-off views, then ran sign-off of cpe_stripe with ``--release``, built and filled cpe_pair, renewed the pair's figures in ``runs/signoff.csv`` in a run of its own, ran sign-off of cpe_pair with ``--release``, and then the project's checks with their bad inputs. The layout is that of run r19, rebuilt from its scripts: the flow gives the same slack, clock and utilization figures.

A first attempt with ``--release --record`` together stopped at once, since sign-off writes the record only in a run of its own. The stripe's figures were then renewed by ``signoff run signoff/cpe_stripe.toml --only design,bench,size,placement,slack,power,constrained,exceptions,sdc --record`` on the same build, and the record step of the release target found that run's folder still in use and skipped it, which makes the target report a failure at its end although every level and check below passed.

cpe_stripe
----------

SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable, in 18 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  power        3 of 3 items passed, 490 s
   PASS  clocks       10 of 10 items passed, 505 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  lvs          12 of 12 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1104 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release of more than 10,000 cells runs the kit's main DRC deck without its extra rules, and the note says so. At this level the extra rules were last run in run r18, on the layout of run r17, and passed. Run p4 below ran them over both copies of this layout as part of the pair, but it does not count markers inside the copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18 (layout r17)
     - Run r20 (layout r19)
   * - setup slack, func, slow
     - +0.198 ns
     - +0.106 ns
   * - hold slack, fast
     - +0.063 ns
     - +0.055 ns
   * - clock latency (mean arrival), slow
     - 2.261 ns
     - 2.324 ns
   * - port register skew, slow, limit 0.5 ns
     - not recorded
     - 0.141 ns
   * - clock slew, typical, limit 150 ps
     - not recorded
     - 65.5 ps
   * - power on the workload, typical
     - 199.4 mW
     - 199.6 mW
   * - static drop, VDD and VSS
     - 0.115%
     - 0.103% and 0.093%
   * - placed cells, utilization
     - 144,394, 65.8%
     - 144,180, 65.5%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - DRC (main deck), LVS, router
     - clean
     - clean

cpe_pair
--------

The pair was built from the views of run r20 and filled by ``make pair-fill``, and its figures were renewed in ``runs/signoff.csv`` by a run of their own (the old ones came from run p3, whose budgets counted from the clock pin). SIGNOFF PASS with ``--release``, 30 checks passed and ``frozen``, ``rebuilt``, ``goals`` and ``faults`` not applicable:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 37 s
   PASS  ir           2 of 2 items passed, 90 s
   PASS  lvs          10 of 10 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  drc          3 of 3 items passed, 2671 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpe_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

The pair has 493 cells of its own, under the 10,000 up to which sign-off keeps the kit's extra rules in a release, so its DRC ran the main deck, the extra rules and the density rules on the filled GDS in 45 minutes. The report gives 862 rules, against 590 for the main deck alone at the level of cpe_stripe, and unlike the stripe's report it has no note that the extra rules were left out. The extra rules ran in six parts of 16 s to 5.5 minutes each, whose logs report 292 rules. The check counts no marker and notes that the copies are black boxes, checked by their own run:

.. code-block:: text

   deck: ran 862 KLayout rules, density; markers in .../signoff/cpe_pair/drc
   note: black boxes, not checked inside: cpe_stripe (passed in .../signoff/cpe_stripe/report.json)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p3
     - Run p4
   * - setup slack through the views
     - -0.762 ns (budgets from the clock pin)
     - +0.629 ns
   * - hold slack through the views
     - -1.655 ns
     - +0.105 ns
   * - drop in the TopMetal2 grid, VDD and VSS
     - 0.478% and 0.476%
     - 0.478% and 0.477%
   * - power on the workload, typical
     - 399.0 mW
     - 399.3 mW
   * - DRC, LVS
     - clean, no fill and no density rules
     - clean, filled, extra and density rules run, markers inside the copies not counted

The sixth part of the extra rules, which the deck runs flat, logged 3,125 markers of the minimum metal area rules, every one of them inside the copies, and the check does not count them:

.. code-block:: text

   Rule M2.d: 2496 error(s)
   Rule M3.d: 548 error(s)
   Rule M4.d: 79 error(s)
   Rule M5.d: 2 error(s)
   Number of DRC errors for maximum rule set: 3125

.. list-table::
   :header-rows: 1

   * - Rule
     - Minimum area
     - Markers in u_stripe0
     - Markers in u_stripe1
   * - M2.d
     - 0.144 um2
     - 1,256
     - 1,240
   * - M3.d
     - 0.144 um2
     - 271
     - 277
   * - M4.d
     - 0.144 um2
     - 38
     - 41
   * - M5.d
     - 0.144 um2
     - 0
     - 2

The markers lie in the copies' standard-cell area, and none lies in an SRAM or in the pair's own margin. The two copies hold the same layout but get different counts. Neither level judges these markers in this release, because the run of cpe_stripe left the extra rules out and the run of the pair does not look inside the copies.

Project checks
--------------

The project's checks ran after both levels from the same build: check-scan, check-reset, check-clock, check-utilization, check-liberty, check-current, check-pair, check-topmetal2, check-halo and ``make pair-flat-timing`` passed, and each bad input failed as it must. check-current-pair failed: 222 of 104,939 ``VDD`` segments of the pair, the rows from the pair's TopMetal1 straps to its TopMetal2 straps, matched no via, because the drop analysis puts both of their nodes on grid points just outside the 10 um TopVia2 arrays. Commit bfe44db matches such a row to the via that its span crosses, and the check then passes on the same files of run p4 (worst 23.4% of the DC limit on ``VDD``, 22.5% on ``VSS``), while check-current on the stripe reads the same 37.5% as before and its bad inputs still fail.

The target reported a failure at its end for two reasons: its record step for the stripe found the folder of the earlier record run still in use and did not run, and check-current-pair failed as above. Both levels passed, and every check passes from commit bfe44db on the build of this run. Commit b26131c makes the target test the lock that sign-off holds in each of its folders and refuse to start while another run holds one, and a failed record run now stops the target at once.

Not run in this run: the kit's extra DRC rules on cpe_stripe alone (sign-off leaves them out of a release of over 10,000 cells) and the measurement of the fill's capacitance. The extra rules ran on the filled pair, and their 3,125 markers inside the copies are judged at neither level.

.. image:: r20_final.png
   :alt: The routed cpe_stripe of run r20
   :width: 240
