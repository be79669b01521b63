Release 1.6: early free of wide ring rows
=========================================

Release 1.5 left one shape of fused pass below the stated rate (review row FR-4). On a pair or a chain of copies at 8 lanes, an unpooled layer of 16 input channels after one of 2 channels took 182 cycles an output row against 180. This record covers the RTL change that mends it, its layouts r37 and l7, and the one-run release sign-off of commit 305a08a (runs r38, p12, d6 and q6).

Cause and fix
-------------

A consumer row is freed, and its credit returned, when the last group of output row ``r + 2`` reads the row's last channel. In one copy the freed slot reaches the selection 3 cycles before the consumer's unit ends, so the producer's unit follows it directly. On a pair the slot returns to the west copy as the east copy's credit, 3 cycles later, through the port registers and the sender's counter. The west copy's producer, 2 cycles ahead of its neighbour, then missed its issue slot and fell into the order producer, producer, consumer, consumer with idle cycles between. Copy 1 takes its halo words from copy 0 and follows it.

A layer after the first with more than ``DEEP_RING_CIN`` (15) input channels now frees each row at the first tap of its last but one channel, 9 cycles before the last read (commit 569d7f7). The last channel's word cannot be overwritten in those cycles. A write-back into the slot comes from a unit issued after the last read, and the next row's halo word for that channel is at least its 16th word after the credit. Two RTL assertions check both, one in the sequencer (no unit issued before the last read of an early freed row) and one in the halo receiver (no write of that store word before its read). With the free moved to channel 0 in a scratch copy, the sequencer's assertion fired in 8 of 24 bench runs.

The test came first. Commit 0d5ae46 adds the pair case ``pair_rate`` and judges the rate of each of its passes on both copies of the pair bench. It failed on release 1.5's RTL and passes from commit 569d7f7 on:

.. list-table::
   :header-rows: 1

   * - Pass
     - Bound, 8 lanes
     - Release 1.5, both copies
     - Release 1.6, both copies
     - Bound and figure, 4 lanes
   * - ``Cin0`` 2, 2 to 16, 16 to 8
     - 180
     - 182.0
     - 180.0
     - 216, 216.0
   * - ``Cin0`` 2, 2 to 16, 16 to 16
     - 324
     - 326.0
     - 324.0
     - 648, 648.0

A bench of four copies in a chain, built outside the repository from the committed benches' copy model, ran on the RTL of commit 305a08a. All four copies met the bound in six passes of two layers at 8 lanes: 2 to 16 to 8 (180.0), 1 to 16 to 8 (176.0), 2 to 12 to 8 (144.0), 2 to 2 to 8 (36.0), 2 to 16 to 16 (324.0) and 3 to 16 to 8 (198.0). On release 1.5's RTL the first gave 182.0. A sweep of 58 passes of two layers with ``Cin0`` of 1 to 4 and a second layer of 16 to 32 channels on the same chain, run on the same change before it was committed, found no pass over its bound and none slower than before.

Verification of the change
--------------------------

* Benches: every run of the four levels' benches passes, with coverage, in sign-off's bench check at commit 305a08a, among them ``fused_rate`` (eleven passes at their bounds at both lane counts) and ``pair_rate``.
* Proofs: the halo link harness lets the window read the last channel of an early freed row up to 9 cycles after the free. ``make formal`` passed every task at both lane counts at commit 305a08a in 24 minutes. The task ``window_bad``, with every later layer freed early and read up to 15 cycles late, fails at step 19, and passes 40 steps with the property taken out (``formal/README.rst``).
* Mutants: the default draws catch 28 of 30 and 19 of 20 at cpe_stripe and cpe_stripe_l4, 27 of 30 and 19 of 20 at cpe_pair, and 27 of 30 and 18 of 20 at cpe_pair_l4, with the survivors of release 1.5's draws and control mutant 99 of cpe_pair_l4, which sign-off set aside before (``tb/README.rst``). ``make mutant-proofs`` passes all 16 proofs and ``make mutant-proofs-bad`` fails on both bad inputs. The ``--seed 2`` draws were not run again.
* Review: the change of the freeing rule was reviewed on its own against the requirements, the specification and the interface. The review found the timing safe and four faults in the text, rows EF-1 to EF-4, which the specification and interface of commit 569d7f7 answer.

Layouts
-------

Both macros were laid out again from the new RTL with the frozen outlines, the flow and the constraints of release 1.5 (runs r37 and l7). The working build made them from the RTL of commit 569d7f7 before a comment of the sequencer was reworded, and the release run's clean build of commit 305a08a gave the same synthesized netlist, DEF and GDS byte for byte (``runs/release16_digests.txt``, ``runs/release16_digests_l4.txt``). The change adds five registers (``a_free_channel``); the assertions' registers feed no output and are not synthesized.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - r37
     - l6
     - l7
   * - registers
     - 23,115
     - 23,120
     - 16,312
     - 16,317
   * - utilization with spare cells, without
     - 67.51%, 66.38%
     - 67.53%, 66.40%
     - 66.95%, 65.52%
     - 66.45%, 65.06%
   * - overflow after incremental routing
     - 178 tracks
     - 361 tracks
     - 301 tracks
     - 232 tracks
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - slack after the ECO, setup and hold
     - +0.11, +0.09 ns
     - +0.101, +0.058 ns
     - +0.10, +0.10 ns
     - +0.100, +0.066 ns
   * - spare clusters, cells within
     - 151, 141.6 um
     - 150, 142.2 um
     - 141, 135.4 um
     - 138, 135.4 um

The overflow is resolved by the router's reroute, and detailed routing ends with no violation in both. The ECO stage ran one round at both levels, because the routed setup slack (-0.031 ns at r37, -0.043 ns at l7) was under the margin of 0.1 ns. Its report lists two pins over the flow's own slew target of 0.75 ns with the fill, 0.81 and 0.80 ns at r37 and 0.78 and 0.77 ns at l7, as r35 had two at 0.78 ns. Liberty's limits, which sign-off and ``make check-fill-timing`` hold, are met. The pictures are ``r37_final.png``, ``r37_nofill.png`` and ``l7_nofill.png``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` ran from a clean checkout of commit 305a08a, under ``/work`` beside the specification's lock, with an empty ``build/``, started at 15:31 UTC on 2026-12-28 and ended with exit 0 at 19:16, with ``signoff: every level and every project check passed``. Beside it ran ``make formal`` and the mutant proofs on one to four threads, a simulator build of the chain bench, the layout pictures and the lighter CI targets of a working build (section CI targets), none of them of size.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Not applicable
   * - cpe_stripe
     - r38
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - cpe_pair
     - p12
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults
   * - cpe_stripe_l4
     - d6
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - cpe_pair_l4
     - q6
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults

The records of cpe_pair and cpe_pair_l4 now hold 25 items, against 17 in release 1.5, because the pair bench prints the rate of ``pair_rate`` on both copies with its bounds. The records of the macros hold 40 items, as before.

The last lines of cpe_stripe's report::

    PASS  lvs          12 of 12 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 1646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

cpe_pair_l4's::

    PASS  drc          3 of 3 items passed, 1474 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpe_pair_l4: 30 passed; not applicable: frozen, rebuilt, goals, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_stripe (r36, r38)
     - cpe_pair (p11, p12)
     - cpe_stripe_l4 (d5, d6)
     - cpe_pair_l4 (q5, q6)
   * - setup slack at slow
     - +0.269, +0.296 ns
     - +0.375, +0.435 ns through the views
     - +0.252, +0.298 ns
     - +0.377, +0.318 ns through the views
   * - hold slack
     - +0.067, +0.054 ns
     - +0.137, +0.122 ns through the views
     - +0.059, +0.065 ns
     - +0.107, +0.129 ns through the views
   * - power on the workload, typical corner
     - 154.8, 154.2 mW
     - 309.8, 308.6 mW
     - 100.5, 99.7 mW
     - 201.2, 199.5 mW
   * - static drop, VDD and VSS, of 1.2 V
     - 0.070% and 0.069%, 0.082% and 0.152%
     - 0.371% and 0.370%, 0.369% and 0.368% in the TopMetal2 grid
     - 0.068% and 0.078%, 0.079% and 0.069%
     - 0.262% and 0.251%, 0.261% and 0.249% in the TopMetal2 grid
   * - DRC and LVS
     - 0 markers with the main deck, LVS clean
     - 0 markers with the main, extra and density rules, LVS clean
     - 0 markers with the main deck, LVS clean
     - 0 markers with the main, extra and density rules, LVS clean

Project checks
--------------

Every project check passed on both macros and their pairs, and every bad input failed as it must, in this run:

* cpe_stripe: check-scan (8 chains of 2,927 and 2,928), check-reset, check-clock (insertion 2.662 ns and skew 0.428 ns at slow, port registers within 0.021 ns), check-utilization (67.53%, 66.40% without the spare cells), check-spares (150 clusters, every cell within 142.2 um), test-fill-extraction, check-fill-timing (setup +0.101 ns with the fill at slow, hold +0.090 ns with the fill and +0.058 ns without at fast), fill-capacitance (11.76% added), check-fill-keepout, check-liberty (2.6 ps at slow), check-current (24.1% of the DC limit), check-current-pair (18.1%), check-pair (29 of 29 pins), check-topmetal2 (113 lines), check-halo (hold +0.466 ns at fast), check-seam (no marker in 8 clips, 213 s), stripe-fill-density (Activ 36.61%, the least over its minimum), the power report (154.229 mW in 305,452 cells), the pair's flat timing (hold +0.090 ns over the pair and +0.398 ns on the halo hops at fast) and fill-power (154.7 mW, 157.8 mW with the fill).
* cpe_stripe_l4: check-scan (8 chains of 2,074 and 2,075), check-reset, check-clock (insertion 2.539 ns and skew 0.394 ns at slow, port registers within 0.016 ns), check-utilization (66.45%, 65.06% without the spare cells), check-spares (138 clusters, every cell within 135.4 um), test-fill-extraction, check-fill-timing (setup +0.100 ns with the fill at slow, hold +0.084 ns with the fill and +0.066 ns without at fast), fill-capacitance (12.34% added), check-fill-keepout, check-liberty (2.5 ps at slow), check-current (22.9%), check-current-pair (20.6%), check-pair, check-topmetal2, check-halo (hold +0.464 ns at fast), check-seam (164 s), stripe-fill-density (Activ 36.31%, the least over its minimum), the power report (99.674 mW), the pair's flat timing (hold +0.084 ns over the pair and +0.402 ns on the halo hops at fast) and fill-power (99.9 mW, 102.1 mW with the fill).

The static drop of cpe_stripe on ``VSS`` rose from 0.83 mV in run r36 to 1.83 mV (0.152% against 2.5%), at a clock buffer near (474, 2287) um. The clock tree of the new layout is 0.2 ns shorter at slow and its skew 0.045 ns larger, so the buffers sit differently. The drop stays far inside its limit, and the cause was not looked into further.

CI targets
----------

Before the rehearsal below, the targets of ``make ci`` that the release run leaves out ran in a working build of the same layouts beside it, with the stages' stamps of the release run's build, since the working build's layouts are the same bytes: the model's self-test and the case check with both bad inputs, the power report units and its bad input, lint, check-floorplan and its bad input, the early checks of the stripe, ``make equiv`` and ``make equiv-bad`` at both lane counts, all passed (the first try of the stripe's early checks at 8 lanes was refused because a second run held its output folder, and the run that held it passed), and the benches, coverage and mutants through sign-off passed there at both lane counts. After the release run, pair-early, sign-off's early checks of the pair, passed at both lane counts in the same working build, with the pair's and the views' folders copied from the release run's build.

A rehearsal of CI from a clean clone of commit 492018a, with an empty ``HOME`` and an empty ``build/``, then ran ``.ci/run`` alone on the machine from 19:25 to 20:20 UTC and passed every target of ``make ci`` at both lane counts (exit 0).

Not run
-------

* The kit's extra DRC rules on r37 and l7, which the release bars leave out of levels over 10,000 cells and which take about 17 GB.
* The ``--seed 2`` mutant draws on release 1.6's RTL.
* The drill level, which builds at commit 71ce87b alone.
