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

A release of more than 10,000 cells runs the kit's main DRC deck without its extra rules, and the note says so. The extra rules were last run in run r18, on the layout of run r17, and passed; they have not been run on this layout.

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

The DRC ran 862 of the kit's rules with its density rules on the filled GDS, with no marker, in 45 minutes. The copies are black boxes there, checked by their own run.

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
     - clean, filled, density rules pass

Project checks
--------------

The project's checks ran after both levels from the same build: check-scan, check-reset, check-clock, check-utilization, check-liberty, check-current, check-pair, check-topmetal2, check-halo and ``make pair-flat-timing`` passed, and each bad input failed as it must. check-current-pair failed: 222 of 104,939 ``VDD`` segments of the pair, the rows from the pair's TopMetal1 straps to its TopMetal2 straps, matched no via, because the drop analysis puts both of their nodes on grid points just outside the 10 um TopVia2 arrays. Commit bfe44db matches such a row to the via that its span crosses, and the check then passes on the same files of run p4 (worst 23.4% of the DC limit on ``VDD``, 22.5% on ``VSS``), while check-current on the stripe reads the same 37.5% as before and its bad inputs still fail.

The target reported a failure at its end for two reasons: its record step for the stripe found the folder of the earlier record run still in use and did not run, and check-current-pair failed as above. Both levels passed, and every check passes from commit bfe44db on the build of this run.

Not run in this run: the kit's extra DRC rules at either level (sign-off leaves them out of a release of over 10,000 cells), a DRC of the filled pair with the extra rules, and the measurement of the fill's capacitance.

.. image:: r20_final.png
   :alt: The routed cpe_stripe of run r20
   :width: 240
