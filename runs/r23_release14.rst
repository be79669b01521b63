Release 1.4
===========

Runs r33, p9, e10, d3 and q3 are the release run of release 1.4, made by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` from a clean checkout of commit 71ce87b with an empty ``build/``, started at 14:32 UTC on 2026-12-27. It built and signed off cpe_stripe, cpe_pair, the drill level cpe_stripe_eco, cpe_stripe_l4 and cpe_pair_l4, in that order, with the project's checks and their bad inputs on both macros. No other whole sign-off shared the machine. Single sign-off checks, layout runs and CI runs of later commits ran beside it.

Every level gives SIGNOFF PASS with ``--release``. The checkout lay outside the folder that holds the specification's lock, so sign-off's ``lock`` check was not applicable in the release run. The same check was run at the same commit in a checkout beside the lock, and passed at cpe_stripe, cpe_pair, cpe_stripe_l4 and cpe_pair_l4 (2 of 2 items each). At cpe_stripe_eco it could not run there, because its configuration reads the drill's frozen table from a build, so its lock was compared only in the level's earlier runs.

The rebuilt layouts are those that were signed off before. cpe_stripe's DEF and GDS match ``runs/release_digests.txt`` (``make eco-digest``), the drill's GDS is byte for byte that of runs e7 to e9 (sha256 c0f6bedf...), and cpe_stripe_l4's DEF and GDS are byte for byte those of run l4. Their digests now stand in ``runs/release_digests_l4.txt``::

    eco-digest: build/flow/final.def matches the released def
    eco-digest: build/flow/final.gds matches the released gds

    def 57d910ef82bc00ab5a2c7d2b06b187e449c28552c794cc4b0f8beb5e99b2c68f   (cpe_stripe_l4)
    gds 1fdb8b8135ed4898180708c6255aa53b3972dd03f486258590fca05f50a2d61b   (cpe_stripe_l4)

Sign-off's verdicts
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Not applicable
   * - cpe_stripe
     - r33
     - SIGNOFF PASS, 29 checks passed
     - lock, frozen, rebuilt, levels, faults
   * - cpe_pair
     - p9
     - SIGNOFF PASS, 29 checks passed
     - lock, frozen, rebuilt, goals, faults
   * - cpe_stripe_eco
     - e10
     - SIGNOFF PASS, 30 checks passed
     - lock, rebuilt, levels, faults
   * - cpe_stripe_l4
     - d3
     - SIGNOFF PASS, 29 checks passed
     - lock, frozen, rebuilt, levels, faults
   * - cpe_pair_l4
     - q3
     - SIGNOFF PASS, 29 checks passed
     - lock, frozen, rebuilt, goals, faults

cpe_stripe_l4's run, the last lines of its report::

    PASS  routing      6 of 6 items passed, 627 s
    PASS  rtl          7 of 7 items passed, 742 s
    PASS  lvs          12 of 12 items passed, 834 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cpe_stripe_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

cpe_pair_l4's run::

    PASS  lvs          10 of 10 items passed, 369 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair_l4: 29 passed; not applicable: lock, frozen, rebuilt, goals, faults

The release leaves the kit's extra DRC rules out of cpe_stripe, cpe_stripe_eco and cpe_stripe_l4, which have over 10,000 cells. They ran with no marker on the same layouts in runs r30 (cpe_stripe), e9 (the drill) and d1 and d2 (cpe_stripe_l4). The pairs' DRC ran the main deck, the extra rules and the density rules on the pairs filled in their margins.

Figures
-------

Every figure of the release equals that of the runs whose layouts it rebuilt, to the last digit that the reports give.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_stripe (r33)
     - cpe_stripe_eco (e10)
     - cpe_stripe_l4 (d3)
   * - setup slack at slow, sign-off
     - +0.340 ns
     - +0.334 ns
     - +0.270 ns
   * - hold slack at fast, sign-off
     - +0.062 ns
     - +0.062 ns
     - +0.079 ns
   * - power on the workload
     - 156.1 mW
     - 156.2 mW
     - 100.1 mW
   * - static IR drop
     - 0.113%
     - 0.113%
     - 0.091%
   * - cells, synthesized and placed
     - 118,186 and 146,459
     - 118,289 and 146,459
     - 71,858 and 94,461
   * - utilization with spare cells
     - 67.55%
     - 67.55%
     - 66.88%
   * - mutants caught, all and control
     - 93.3% and 95.0%
     - 93.3% and 95.0%
     - 93.3% and 95.0%
   * - line and branch coverage
     - 99.9% and 99.5%
     - 99.9% and 99.6%
     - 99.9% and 99.6%

The pairs: cpe_pair keeps +0.406 ns of setup and +0.126 ns of hold at its ports through the views, with 0.374% of grid drop and 312.4 mW, and cpe_pair_l4 +0.404 ns and +0.130 ns, with 0.263% and 200.3 mW.

Project checks
--------------

Every project check passed on both macros, and every bad input failed as it must. On cpe_stripe the figures are release 1.3's (``runs/r20_release.rst``): setup +0.116 ns and hold +0.093 ns with the fill, 159.7 mW with the fill, insertion 2.661, 1.697 and 1.145 ns, utilization 67.55%. The drill's own checks passed: ``eco-digest-bad`` and ``eco-frozen-bad`` failed as they must and ``eco-check-fill-timing`` passed. On cpe_stripe_l4 they are run l4's (``runs/r22_pair_l4.rst``):

* check-scan, check-reset, check-clock (insertion 2.787 ns and skew 0.311 ns at slow), check-utilization (66.88%), check-spares, test-fill-extraction, check-fill-timing (setup +0.109 ns, hold +0.096 ns with the fill), check-fill-keepout and fill-power (102.5 mW with the fill) passed.
* check-liberty (2.9 ps at slow), check-current (22.3% of the limit), check-current-pair (20.7%), check-pair, check-topmetal2, check-halo, check-seam, stripe-fill-density and the pair's flat timing passed.
* Every bad input of these checks, the power report's damaged inputs and the seam edge case failed as they must.

The target ended with "signoff: every level and every project check passed" and exit 0, 4 hours 34 minutes after it started. The record runs wrote the same figures that ``runs/signoff.csv`` held, so the file did not change.

Not run
-------

``make formal``, ``make mutant-proofs`` and the mutant draws with ``--seed 2`` are not part of the release target and were not run in it. The proofs ran on the same RTL in the session that froze the derivative (18 of 18). The flow's other pictures were not drawn again, since the layouts are byte for byte those of the pictures in ``runs/`` (``r30_nofill.png``, ``l4_final.png``, ``l4_nofill.png``).
