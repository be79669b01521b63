Release 1.5 in one release run
==============================

Release 1.5 was signed off level by level in ``runs/r25_release15.rst``, because the one-run release sign-off at commit df676bb ran out of memory beside other runs. This record is the one-run release sign-off of the same layouts.

The run
-------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` ran from a clean checkout of commit 51ead2c, under ``/work`` beside the specification's lock, with an empty ``build/``, started at 03:10 UTC on 2026-12-28 and ended with exit 0 at 07:23, with ``signoff: every level and every project check passed``. Nothing else of size ran beside it. The lighter CI targets of section CI targets ran in a working build on 5 cores, under a guard that stopped them when less than 7 GB of memory was left. Commit 51ead2c has the RTL, flow, constraints and project checks of df676bb. It adds the cases of commit 3178311 (three ``fused_rate`` and two ``limits`` passes) with their generator, the survivor proofs, which the release target does not run, and documents.

The run rebuilt both layouts from the committed sources. cpe_stripe's DEF and GDS match run r35 byte for byte (``runs/release15_digests.txt``), and cpe_stripe_l4's match run l6 (``runs/release15_digests_l4.txt``). The sign-off runs are r36 (cpe_stripe), p11 (cpe_pair), d5 (cpe_stripe_l4) and q5 (cpe_pair_l4). Each level first ran its record checks with ``--record``, which renewed its figures in ``runs/signoff.csv``, and the sign-off then compared with that record.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Not applicable
     - Ended (UTC)
   * - cpe_stripe
     - r36
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
     - 04:01
   * - cpe_pair
     - p11
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults
     - 04:49
   * - cpe_stripe_l4
     - d5
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
     - 06:14
   * - cpe_pair_l4
     - q5
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults
     - 06:43

The last lines of cpe_stripe's report::

    PASS  lvs          12 of 12 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 1845 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

cpe_pair's::

    PASS  drc          3 of 3 items passed, 2530 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair: 30 passed; not applicable: frozen, rebuilt, goals, faults

cpe_stripe_l4's::

    PASS  lvs          12 of 12 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1227 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS cpe_stripe_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

cpe_pair_l4's::

    PASS  drc          3 of 3 items passed, 1516 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpe_pair_l4: 30 passed; not applicable: frozen, rebuilt, goals, faults

The records of cpe_stripe and cpe_stripe_l4 now hold 40 items, against 34 in runs r35 and d4, because the bench of 51ead2c prints the three ``fused_rate`` passes of commit 3178311 with their bounds. Each met its bound: ``bench_fused_rate_p8``, ``p9`` and ``p10`` are 68, 118 and 194 cycles an output row at 8 lanes and 68, 172 and 316 at 4 lanes. The bench check passed 15 of 15 items at both levels.

Figures
-------

Sign-off's figures equal those of runs r35, p10, d4 and q4 on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_stripe (r36)
     - cpe_pair (p11)
     - cpe_stripe_l4 (d5)
     - cpe_pair_l4 (q5)
   * - setup slack at slow
     - +0.269 ns
     - +0.375 ns through the views
     - +0.252 ns
     - +0.377 ns through the views
   * - hold slack
     - +0.067 ns
     - +0.137 ns through the views
     - +0.059 ns
     - +0.107 ns through the views
   * - power on the workload, typical corner
     - 154.8 mW
     - 309.8 mW
     - 100.5 mW
     - 201.2 mW
   * - static drop, VDD and VSS
     - 0.070%, 0.069% of 1.2 V
     - 0.371%, 0.370% in the TopMetal2 grid
     - 0.068%, 0.078% of 1.2 V
     - 0.262%, 0.251% in the TopMetal2 grid
   * - DRC and LVS
     - 0 markers with the main deck, LVS clean
     - 0 markers with the main, extra and density rules, LVS clean
     - 0 markers with the main deck, LVS clean
     - 0 markers with the main, extra and density rules, LVS clean

Project checks
--------------

Every project check passed on both macros and their pairs, and every bad input failed as it must, in this run:

* cpe_stripe: check-scan (8 chains of 2,927 and 2,928), check-reset, check-clock (insertion 2.883 ns and skew 0.383 ns at slow, port registers within 0.028 ns), check-utilization (67.51%, 66.38% without the spare cells), check-spares (151 clusters, every cell within 141.6 um), test-fill-extraction, check-fill-timing (setup +0.107 ns and hold +0.086 ns with the fill, hold +0.070 ns without, at fast), fill-capacitance (11.76% added), check-fill-keepout, check-liberty (2.5 ps at slow), check-current (24.7% of the DC limit), check-current-pair (18.2%), check-pair (29 of 29 pins), check-topmetal2 (113 lines), check-halo (hold +0.466 ns at fast), check-seam (no marker in 8 clips, 229 s), stripe-fill-density (Metal2 37.00%, the least over its minimum), the power report (154.827 mW in 305,064 cells), the pair's flat timing (hold +0.091 ns over the pair and +0.395 ns on the halo hops at fast) and fill-power (155.3 mW, 158.4 mW with the fill).
* cpe_stripe_l4: check-scan (8 chains of 2,074 and 2,075), check-reset, check-clock (insertion 2.598 ns and skew 0.347 ns at slow, port registers within 0.018 ns), check-utilization (66.95%, 65.52% without the spare cells), check-spares (141 clusters, every cell within 135.4 um), test-fill-extraction, check-fill-timing (setup +0.105 ns and hold +0.096 ns with the fill, hold +0.061 ns without, at fast), fill-capacitance (12.42% added), check-fill-keepout, check-liberty (2.6 ps at slow), check-current (25.2%), check-current-pair (21.5%), check-pair, check-topmetal2 (98 lines), check-halo (hold +0.473 ns at fast), check-seam (149 s), stripe-fill-density (Activ 36.37%, the least over its minimum), the power report (100.547 mW), the pair's flat timing (hold +0.096 ns over the pair and +0.408 ns on the halo hops at fast) and fill-power (100.8 mW, 102.9 mW with the fill).

CI targets
----------

CI at commit 51ead2c failed in equiv-bad, the equivalence check of a damaged netlist, which ended without an answer after 750 s (exit 2) where it must find a difference. The damage swapped the inputs of the first inverted-input NAND gate by name among the ingress gates, and on the mended RTL that gate compares bit 8 of the ingress row counter with the sequencer's freed rows, which differ only in an image of 256 rows or more. The same run in a working build gave the same answer. Commit 356d342 damages the gate that computes the next value of ``s_axis_tready`` instead, found from the port, and the check then finds the difference at ``s_axis_tready`` in about a minute at both lane counts. The release run does not run equiv-bad, so it does not depend on that commit.

CI stopped at that target, so its later targets did not run at 51ead2c. They ran in a working build of the same layouts, beside the release run:

* cpe_stripe: check-fill-keepout and its bad input, handoff, pair, pair-early and sign-off's layout checks of cpe_pair passed.
* cpe_stripe_l4: lint, check-floorplan, check-spares and their bad inputs, the early checks, sign-off's layout checks of the stripe, check-fill-keepout and its bad input, handoff, pair, pair-early, sign-off's layout checks of the pair, ``make equiv`` and ``make equiv-bad`` passed. The guard stopped the first try of the stripe's layout checks, and the second passed.

The benches, coverage and mutants of cpe_stripe_l4 and cpe_pair_l4, the GDS, and every project check with its bad input ran in the release run.

After the release run, a rehearsal of CI from a clean clone of commit 091fce0, with an empty ``HOME`` and an empty ``build/``, alone on the machine, passed every target of ``make ci`` at both lane counts in 79 minutes (exit 0), equiv-bad among them.

Not run
-------

* ``make formal`` and ``make mutant-proofs``, which are not part of the release target (``runs/r24_mend.rst``, ``tb/README.rst``).
* The kit's extra DRC rules on r35 and l6, which the release bars leave out of levels over 10,000 cells and which take about 17 GB.
* Pictures were not drawn again, since the layouts are those of runs r35 and l6 (``r35_final.png``, ``r35_nofill.png`` and ``l6_nofill.png``).
* A chain's rate. Review row FR-4 stays open (README, Open items).
* The drill level, which builds at commit 71ce87b alone.
