Release 1.5
===========

Release 1.5 carries the mended RTL of ``runs/r24_mend.rst`` (RTL freeze 92314b2) at both lane counts, and one change of the flow, the reset tree's leaf size, which brings cpe_stripe back under its utilization limit (commit 0f7f680). cpe_stripe's layout is run r35 and cpe_stripe_l4's is run l6. ``make gds`` in a working build at commit 0f7f680 gave the same DEF and GDS byte for byte as both clean checkouts below, and the pictures ``r35_final.png``, ``r35_nofill.png`` and ``l6_nofill.png`` are drawn from that build.

Each level gives SIGNOFF PASS with ``--release`` from a clean checkout with an empty ``build/``, beside the specification's lock, but not all in one run of ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1``:

* The first run, from commit 0f7f680 at 21:08 UTC on 2026-12-27, signed off cpe_stripe (run r35) and cpe_pair (run p10). Of the project's checks on cpe_stripe, check-spares failed (section The spare check), and the run was stopped during the bad inputs of the density and power checks, once the check was mended.
* The second run, from commit df676bb at 22:48, which differs from 0f7f680 in the spare check's script and its bad input alone, rebuilt the same layouts. The machine ran out of memory while a DRC run of the same layout with the kit's extra rules and a rehearsal of CI ran beside it, and the kernel killed cpe_stripe's sign-off during its drc and lvs steps, after 24 checks had passed. cpe_pair's run then found no report of cpe_stripe, so its lvs could not take the copies as clean, and its drc was killed in the same way. Both were stopped, and the run went on with the project's checks on cpe_stripe and its pair, which it finished. It was stopped before the derivative.
* cpe_stripe_l4 (run d4) and cpe_pair_l4 (run q4), with the project's checks on them, ran as ``make LEVEL=cpe_stripe_l4 signoff-macro SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` in a third clean checkout of commit df676bb, started at 00:31 on 2026-12-28, while the second run finished its checks. Both levels give SIGNOFF PASS, and every project check on cpe_stripe_l4 and its pair passed and failed on its bad input. The target ended with exit 0 at 02:09.

The one-run release sign-off of release 1.5 was made later, alone on the machine, at commit 51ead2c (``runs/r26_release15_run.rst``). ``runs/signoff.csv`` took cpe_stripe's and cpe_pair's figures from the record runs of the first checkout and the derivative's from the third, until that run renewed it. The second checkout's record of cpe_pair counted no power of the copies (0.146 mW in all), because cpe_stripe's report was missing, and was not kept. The digests of both layouts are in ``runs/release15_digests.txt`` and ``runs/release15_digests_l4.txt``, and ``make eco-digest`` with them matches the working build.

Reset tree leaves
-----------------

Run r34, the first layout of the mended RTL, came out at 68.10% utilization with the spare cells, over the limit of 68%. The capture slot and the sequencer add about 0.3% of the core to release 1.4's 67.55%. The routed cells of r34 break down as follows (``make gds`` build, names as the flow gives them):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area
   * - flip-flops, the 302 spare flip-flops among them
     - 23,417
     - 1,488,654 um2
   * - logic of the netlist
     - 88,180
     - 855,089 um2
   * - buffers of timing-driven placement and repair
     - 17,008
     - 123,929 um2
   * - clock tree
     - 6,534
     - 111,965 um2
   * - reset tree
     - 3,327
     - 50,780 um2
   * - spare gates, buffers and tie cells
     - 3,624
     - 36,987 um2
   * - others (fanout, rebuilt logic, hold, port and slew cells)
     - 6,918
     - 62,760 um2

The buffers that timing-driven placement keeps were tried first. Placement without them (``-keep_resize_below_overflow 0``) left the netlist alone, and repair after placement put 13,100 buffers back, so the placed area fell by 2,500 um2 alone (0.05%). The reset tree was the next: 2,875 of its 2,890 leaves were ``sg13g2_buf_4``, chosen for a slew near 0.15 ns, and each drove eight reset pins and a short star wire, 0.045 to 0.06 pF at the estimate. ``sg13g2_buf_2`` drives that load at about 0.2 ns at the slow corner for 9.1 um2 in place of 14.5. With ``sg13g2_buf_2`` allowed up to 0.06 pF, 2,744 leaves take it, and the later repairs have less to do too. At global route the design area fell by 29,400 um2, and setup stayed at +0.38 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
     - l5
     - l6
   * - utilization with and without the spare cells
     - 68.10%, 66.97%
     - 67.51%, 66.38%
     - 67.30%, 65.88%
     - 66.95%, 65.52%
   * - reset tree recovery at slow, removal at fast
     - not recorded
     - +3.05 ns, +0.81 ns
     - not recorded
     - +3.05 ns, +0.81 ns
   * - setup and hold, sign-off
     - +0.251 ns, +0.060 ns
     - +0.269 ns, +0.067 ns
     - +0.368 ns, +0.037 ns
     - +0.252 ns, +0.059 ns
   * - setup and hold with the fill grounded
     - +0.108 ns, +0.088 ns
     - +0.107 ns, +0.086 ns
     - +0.140 ns, +0.064 ns
     - +0.105 ns, +0.096 ns
   * - insertion delay at slow
     - 2.738 ns
     - 2.883 ns
     - 2.539 ns
     - 2.598 ns

The insertion delay of r35 rose by 0.145 ns, to 0.117 ns under the limit of 3.0 ns. The tree itself is built as before, and the placement that the lighter reset tree left moved its branches.

The spare check
---------------

In the first run check-spares failed all 302 spare flip-flops of cpe_stripe::

    FAIL spare_104_121_sdfrbpq_1_0 SCE reaches no port through 16 inversions, not scan_en
    FAIL spares: 302 checks failed

On this layout hold repair had sized the input buffer of ``scan_en`` into ``sg13g2_dlygate4sd3_1``. The check traced each spare flip-flop's ``SCE`` back through buffers and inverters alone, and stopped at the delay cell. The spare flip-flops hang on the ``scan_en`` tree as before. A delay cell now counts as a buffer in that trace, and the check's bad input also ties one spare flip-flop's ``SCE`` low, which the check reports (commit df676bb). The first run's other project checks on cpe_stripe had passed before it was stopped, and check-spares passes in the second run.

Sign-off's verdicts
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Not applicable
   * - cpe_stripe
     - r35 (commit 0f7f680)
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - cpe_pair
     - p10 (commit 0f7f680)
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults
   * - cpe_stripe_l4
     - d4 (commit df676bb)
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - cpe_pair_l4
     - q4 (commit df676bb)
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults

cpe_stripe's run, the last lines of its report::

    PASS  lvs          12 of 12 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1729 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

cpe_pair's run::

    PASS  drc          3 of 3 items passed, 2517 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

cpe_stripe_l4's run::

    PASS  lvs          12 of 12 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS cpe_stripe_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

cpe_pair_l4's run::

    PASS  drc          3 of 3 items passed, 1647 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair_l4: 30 passed; not applicable: frozen, rebuilt, goals, faults

The release leaves the kit's extra DRC rules out of cpe_stripe and cpe_stripe_l4, which have over 10,000 cells. The DRC run with the extra rules on r35 was stopped with the memory fault above and did not reach a verdict, so the extra rules have not run on either layout of release 1.5. The pairs' DRC runs the main deck, the extra rules and the density rules on the pairs filled in their margins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_stripe, release 1.4 (r33)
     - cpe_stripe (r35)
     - cpe_stripe_l4, release 1.4 (d3)
     - cpe_stripe_l4 (d4)
   * - setup slack at slow, sign-off
     - +0.340 ns
     - +0.269 ns
     - +0.270 ns
     - +0.252 ns
   * - hold slack at fast, sign-off
     - +0.062 ns
     - +0.067 ns
     - +0.079 ns
     - +0.059 ns
   * - power on the workload
     - 156.1 mW
     - 154.8 mW
     - 100.1 mW
     - 100.5 mW
   * - static IR drop
     - 0.113%
     - 0.070%
     - 0.091%
     - 0.078%
   * - cells, synthesized and placed
     - 118,186 and 146,459
     - 118,463 and 147,301
     - 71,858 and 94,461
     - 71,679 and 95,385
   * - utilization with spare cells
     - 67.55%
     - 67.51%
     - 66.88%
     - 66.95%
   * - mutants caught, all and control
     - 93.3% and 95.0%
     - 93.3% and 95.0%
     - 93.3% and 95.0%
     - 93.3% and 95.0%
   * - line and branch coverage
     - 99.9% and 99.5%
     - 99.9% and 99.6%
     - 99.9% and 99.6%
     - 99.9% and 99.6%

The pairs: cpe_pair keeps +0.375 ns of setup and +0.137 ns of hold at its ports through the views, with 0.371% of grid drop and 309.8 mW (release 1.4: +0.406 ns, +0.126 ns, 0.374%, 312.4 mW), and cpe_pair_l4 +0.377 ns and +0.107 ns, with 0.262% and 201.2 mW (release 1.4: +0.404 ns, +0.130 ns, 0.263%, 200.3 mW).

Project checks
--------------

The project's checks on cpe_stripe and cpe_pair ran in the second run, at commit df676bb:

* check-scan (8 chains of 2,927 and 2,928), check-reset, check-clock (insertion 2.883 ns and skew 0.383 ns at slow), check-utilization (67.51%), check-spares, test-fill-extraction, check-fill-timing (setup +0.107 ns and hold +0.086 ns with the fill), fill-capacitance (11.76% added), check-fill-keepout, check-liberty (2.5 ps at slow), check-current-pair (18.2% of the limit), check-pair, check-topmetal2, check-halo, check-seam, stripe-fill-density (Metal2 37.00%), the power report, the pair's flat timing and fill-power (155.3 mW, 158.4 mW with the fill) passed.
* check-current failed, because the killed sign-off had written no supply currents of VSS::

      FAIL VSS: no current file build/signoff/cpe_stripe/ir/VSS.current.csv

  In the first run, on the same layout with its sign-off complete, it passed: every segment of both nets judged, worst 24.7% of the DC limit on a Metal1 cell supply pin.
* Every bad input of these checks, the power report's damaged inputs and the seam edge case failed as they must.

The project's checks on cpe_stripe_l4 and cpe_pair_l4 ran in the third checkout, at commit df676bb:

* check-scan (8 chains of 2,074 and 2,075), check-reset, check-clock (insertion 2.598 ns and skew 0.347 ns at slow), check-utilization (66.95%), check-spares, test-fill-extraction, check-fill-timing (setup +0.105 ns and hold +0.096 ns with the fill, +0.061 ns without), fill-capacitance (12.42% added), check-fill-keepout, check-liberty (2.6 ps at slow), check-current (25.2% of the limit), check-current-pair (21.5%), check-pair, check-topmetal2, check-halo, check-seam, stripe-fill-density (Activ 36.37%, the least over its minimum), the power report, the pair's flat timing (hold +0.408 ns at fast) and fill-power (100.8 mW, 102.9 mW with the fill) passed.
* Every bad input of these checks failed as it must.

Not run
-------

* ``make formal`` and ``make mutant-proofs`` are not part of the release target. ``make formal`` ran on the RTL freeze (``runs/r24_mend.rst``), and the survivor proofs and the second draws ran on the same RTL beside the release (``tb/README.rst``). The pairs' ``--seed 2`` draws catch 23 of 30, under the bar of 26, and sign-off judges the default draws, which pass.
* The cases added after the release commit (three ``fused_rate`` and two ``limits`` passes, commit 3178311) are in no release run.
* The kit's extra DRC rules on r35 and l6.
* A whole rehearsal of CI on the final commit. The one at commit 5efc837 passed every target up to sign-off's layout checks of the stripe, whose routing step was killed when memory ran out.
* The drill level was not rebuilt, since its change starts from release 1.4's layout.
