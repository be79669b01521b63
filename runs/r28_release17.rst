Release 1.7: rate behind a one-channel layer and of pooled producers
=====================================================================

Release 1.6 met the stated rate of fused passes on every pass of the benches, but two shapes of pass still left the MAC array idle for a cycle or two an output row (review rows FR-6 and FR-7). This record covers the RTL change that mends both, its layouts r42 and l9, and the one-run release sign-off of commit 3a93417 (runs r43, p15, d9 and q9), which built both layouts from a clean checkout.

Cause and fix
-------------

A consumer's unit can start only once the producer's newest row counts as present. In one copy, a pass of three layers behind an unpooled layer 0 of one channel runs layer 1's row of ``9 x Cin_1`` cycles, then the two units of layer 0, 32 cycles with their spacing, and then layer 2. Layer 1's row counted as present ``9 x Cin_1 + 34`` cycles after its unit started, so layer 2 waited 2 cycles of every output row. The row now counts as present when column 7 of its last group is drained, for a layer that drains 16 columns, which is 10 cycles earlier (commit e59696b). The row buffer still sees every word written before it is read: column 7 is drained 8 cycles before the last column reaches its write-back buffer, and the buffer is drained within 12 cycles, before the consumer's first read of that row.

On a chain, a freed ring slot returns to the producer as the east neighbour's credit some cycles later than in one copy. An unpooled layer after a pooled one had a ring of 4 rows, which did not cover that delay for a pooled producer of one group and one or two channels, so ``Cin0`` 2, then 4 pooled and 8 took 73 cycles an output row against 72 on both copies of a pair. Every unpooled layer after the first with up to 15 input channels now has a ring of 5 rows, whether or not the layer before it pools (same commit). This changes what the ports show: a pass at the halo store limit such as ``Cin0`` 32 pooled to 8, pooled to 4 and then 4 to 8 now takes 260 words and is rejected, and a copy grants ``min(5, H)`` first credits on the line of such a layer where release 1.6 granted ``min(4, H)``.

The tests came first. ``fused3_rate`` (one copy) and ``chain_rate`` (the pair bench) hold the passes of both shortfalls. Built with the bench of commit 492419f, both failed on the RTL of release 1.6 (commit f73b62e) at both lane counts and pass on the RTL of commit e59696b with every pass at its bound on each copy (``tb/README.rst``, Rows written back for a later layer):

.. list-table::
   :header-rows: 1

   * - Case and pass
     - Layers
     - Bound, 8 lanes
     - Release 1.6, 8 lanes
     - Release 1.7, 8 lanes
     - Bound, 4 lanes
     - Release 1.6, 4 lanes
     - Release 1.7, 4 lanes
   * - ``fused3_rate`` 0
     - 1 to 4, 4 to 2, 2 to ``LANES`` pooled
     - 140
     - 140.7
     - 140.0
     - 140
     - 140.7
     - 140.0
   * - ``fused3_rate`` 1
     - 1 to 4, 4 to 3 pooled, 3 to ``LANES`` pooled
     - 262
     - 264.0
     - 262.0
     - 262
     - 264.0
     - 262.0
   * - ``fused3_rate`` 2
     - 1 to 7, 7 to 12, 12 to ``LANES`` pooled
     - 500
     - 500.7
     - 500.0
     - 658
     - 660.0
     - 658.0
   * - ``fused3_rate`` 3
     - 1 to 14, 14 to 12, 12 to ``LANES`` pooled
     - 784
     - 786.0
     - 784.0
     - 1100
     - 1100.0
     - 1100.0
   * - ``chain_rate`` 1
     - 2 to 4 pooled, 4 to 8
     - 72
     - 73.0
     - 72.0
     - 108
     - 109.0
     - 108.0
   * - ``chain_rate`` 2
     - 1 to 4, 4 to 3 pooled, 3 to 8 pooled
     - 262
     - 264.0 and 263.0
     - 262.0
     - 316
     - 318.0 and 317.4
     - 316.0

Pass 0 of ``chain_rate`` (2 to 16 to 8) meets its bound on both RTLs. Before the change was committed, sweeps with scratch benches outside the repository ran on its RTL at both lane counts: 12 cases of random passes and 72 passes with a pooled producer, each in one copy and on the pair, and every pass met its bound.

Verification of the change
--------------------------

* Benches: every run of the four levels' benches passes, with coverage, in sign-off's bench check of the release run. Commit 37fa93e adds a check that the first west credits of each pass equal ``min(R_l, H_l)`` on every layer, and two passes to ``limits`` whose outcome depends on the fifth ring row; with ``check_deep`` put back to release 1.6's rule, ``limits`` fails at both lane counts. Commit c02a4b0 adds an assertion in the row buffer that no window read reaches a group-row whose columns still enter a write-back buffer; with the count moved to column 2 it stops ``fused_rate`` at the first such read. The bench's ring depths and the model's cases follow the new rule (``gen_cases.py --check`` passes).
* Proofs: the halo link harness gives a later layer after a pooled one the fifth row. ``make formal`` passed every task at both lane counts at commit 33e9792 in 1,407 s, and ``window_bad`` still fails at step 19. On the new RTL the pdr proof of the sequencer's halo rules, ``rules_sequencer_halo``, ended undecided at its limit of 40 minutes and after 2 hours, where release 1.6's RTL proved in 125 s. Run one at a time, only the rule for freed rows stayed undecided, because it holds through the check, the unit choice and the tap engine, upstream of the new row counts. Commit 61de925 asserts those facts as invariants, each proven, and the rules then prove by induction of length 2 in 2 s. ``make mutant-proofs`` passes all 16 proofs there, and ``make mutant-proofs-bad`` fails on both bad inputs, the deep-ring sequencer now at step 5 on an invariant (``formal/README.rst``).
* Mutants: the default draws catch 28 of 30 and 19 of 20 at cpe_stripe and at cpe_stripe_l4, 28 of 30 and 19 of 20 at cpe_pair, and 28 of 30 and 19 of 20 at cpe_pair_l4. Sign-off set control mutant 99 aside by its rule and redrew it at both pairs, where release 1.6's draw of cpe_pair_l4 kept it as a survivor. The ``--seed 2`` draws were not run again.
* Review: the changed plan was reviewed on its own against the requirements, the specification and the RTL, which found one missed check (RV-1, the row buffer's new assertion), one missing test (RV-2, the credit check and ``limits``), harnesses with the old rule (RV-3) and text faults (RV-4 to RV-11), all answered (``doc/design_review.rst``).

Layouts
-------

Both macros were laid out again from the new RTL with the frozen outlines, the flow and the constraints of release 1.6, in the clean build of the release run of commit 3a93417 (runs r42 and l9), whose RTL is that of the RTL freeze, commit 9c69128. The digests of their DEF and GDS are in ``runs/release17_digests.txt`` and ``runs/release17_digests_l4.txt``. Commits c02a4b0 and 9c69128 add a simulation-only assertion and reword comments of the RTL after the change, commit e59696b: synthesis of that commit in a scratch checkout gave the release run's netlists of both macros byte for byte. The change adds three registers to each macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - r37
     - r42
     - l7
     - l9
   * - registers
     - 23,120
     - 23,123
     - 16,317
     - 16,320
   * - cells synthesized, placed
     - 118,812, 147,972
     - 118,486, 146,101
     - 71,873, 93,169
     - 71,752, 95,071
   * - utilization with spare cells, without
     - 67.53%, 66.40%
     - 67.45%, 66.30%
     - 66.45%, 65.06%
     - 66.72%, 65.32%
   * - overflow after incremental routing
     - 361 tracks
     - 173 tracks
     - 232 tracks
     - 44 tracks
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - slack after the ECO, setup and hold
     - +0.101, +0.058 ns
     - +0.110, +0.067 ns
     - +0.100, +0.066 ns
     - +0.104, +0.066 ns
   * - spare clusters, cells within
     - 150, 142.2 um
     - 153, 140.1 um
     - 138, 135.4 um
     - 139, 135.6 um

The overflow is resolved by the router's reroute, and detailed routing ends with no violation in both. The ECO stage ran one round at both levels, because the routed setup slack (-0.094 ns at r42, -0.134 ns at l9) was under the margin of 0.1 ns. Its report lists pins over the flow's own slew target of 0.75 ns with the fill: 14 pins on 7 nets at r42, from 0.79 to 0.86 ns, the enable pins of clock gates of the row buffer's write-back buffers and of requantization entries and their drivers, and 3 pins at l9, from 0.77 to 0.88 ns. Release 1.6 had 2 pins at each level. Liberty's limits, which sign-off and ``make check-fill-timing`` hold, are met at both. The excerpt from run r42's ECO report::

    eco: round 0 slack -0.094 setup, 0.088 hold filled, 0.067 hold unfilled
    eco: round 1 slack 0.110 setup, 0.088 hold filled, 0.067 hold unfilled
    eco: final slack 0.110 setup, 0.067 hold, after 1 rounds
    u_requant.gen_entry[55].u_clock_gate.u_cell/GATE    0.75    0.86   -0.11 (VIOLATED)
    u_rowbuf.g_buffer[0].g_column[2].u_clock_gate.u_cell/GATE    0.75    0.86   -0.11 (VIOLATED)
    eco: 23123 registers, 23123 from synthesis, 306 spare flops

The pictures are ``r42_final.png``, ``r42_nofill.png`` and ``l9_nofill.png``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=1`` ran from a clean checkout of commit 3a93417, under ``/work`` beside the specification's lock, with an empty ``build/``, started at 01:22 UTC on 2026-12-30 and ended with exit 0 at 05:11, with ``signoff: every level and every project check passed``. Beside it ran only the synthesis of commit e59696b, the layout pictures, ``make equiv`` and ``make eco-digest`` in a working build. Two earlier release runs of release 1.7's RTL, of commits 492419f and b64b410, ended with SIGNOFF PASS at every level, but their build folders were lost with the machine before they were recorded. No figure here comes from them, and their run names are not used again. The release run gives SIGNOFF PASS at every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Not applicable
   * - cpe_stripe
     - r43
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - cpe_pair
     - p15
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults
   * - cpe_stripe_l4
     - d9
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - cpe_pair_l4
     - q9
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, goals, faults

The records of cpe_stripe and cpe_stripe_l4 now hold 48 items, against 40 in release 1.6, with the rates of ``fused3_rate``, and those of the pairs 37, against 25, with the rates of ``chain_rate``.

The last lines of cpe_stripe's report (run r43)::

    PASS  lvs          12 of 12 items passed, 1572 s
    PASS  drc          3 of 3 items passed, 1683 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS cpe_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

cpe_pair_l4's (run q9)::

    PASS  drc          3 of 3 items passed, 1551 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS cpe_pair_l4: 30 passed; not applicable: frozen, rebuilt, goals, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cpe_stripe (r38, r43)
     - cpe_pair (p12, p15)
     - cpe_stripe_l4 (d6, d9)
     - cpe_pair_l4 (q6, q9)
   * - setup slack at slow
     - +0.296, +0.270 ns
     - +0.435, +0.493 ns through the views
     - +0.298, +0.304 ns
     - +0.318, +0.506 ns through the views
   * - hold slack
     - +0.054, +0.064 ns
     - +0.122, +0.134 ns through the views
     - +0.065, +0.063 ns
     - +0.129, +0.117 ns through the views
   * - power on the workload, typical corner
     - 154.2, 157.2 mW
     - 308.6, 314.5 mW
     - 99.7, 99.3 mW
     - 199.5, 198.8 mW
   * - static drop, VDD and VSS, of 1.2 V
     - 0.082% and 0.152%, 0.190% and 0.081%
     - 0.369% and 0.368%, 0.376% and 0.375% in the TopMetal2 grid
     - 0.079% and 0.069%, 0.125% and 0.072%
     - 0.261% and 0.249%, 0.260% and 0.248% in the TopMetal2 grid
   * - DRC and LVS
     - 0 markers with the main deck, LVS clean
     - 0 markers with the main, extra and density rules, LVS clean
     - 0 markers with the main deck, LVS clean
     - 0 markers with the main, extra and density rules, LVS clean

The power of cpe_stripe on the workload rose by 3.0 mW against run r38: 2.4 mW in the clock tree (30.4 mW against 28.0), 0.3 mW in the flip-flops' data and 0.2 mW in other logic, with three more registers and three more spare clusters. The worst drop of cpe_stripe moved from ``VSS`` to ``VDD``, 2.28 mV at a clock buffer near (951, 212) um, where the project's current density check also finds its worst segment, 34.5% of the Metal1 DC limit on a rail near (1002, 212) um against 24.1% in run r38. Both stay far inside their limits, and the cause was not looked into further.

Project checks
--------------

Every project check passed on both macros and their pairs, and every bad input failed as it must, in the release run. Its figures:

* cpe_stripe: check-scan (8 chains of 2,928 and 2,929), check-reset, check-clock (insertion 2.628 ns and skew 0.372 ns at slow, port registers within 0.018 ns), check-utilization (67.45%, 66.30% without the spare cells), check-spares (153 clusters, every cell within 140.1 um), test-fill-extraction, check-fill-timing (setup +0.110 ns with the fill at slow, hold +0.088 ns with the fill and +0.067 ns without at fast), fill-capacitance (11.74% added), check-fill-keepout, check-liberty (2.6 ps at slow), check-current (34.5% of the DC limit), check-current-pair (18.4%), check-pair (29 of 29 pins), check-topmetal2 (113 lines), check-halo (hold +0.501 ns at fast), check-seam (no marker in 8 clips, 236 s), stripe-fill-density (Activ 36.64%, the least over its minimum), the power report (157.175 mW), the pair's flat timing (hold +0.088 ns over the pair and +0.435 ns on the halo hops at fast) and fill-power (157.6 mW, 160.7 mW with the fill).
* cpe_stripe_l4: check-scan (8 chains of 2,074 and 2,075), check-reset, check-clock (insertion 2.640 ns and skew 0.442 ns at slow, port registers within 0.022 ns), check-utilization (66.72%, 65.32% without the spare cells), check-spares (139 clusters, every cell within 135.6 um), test-fill-extraction, check-fill-timing (setup +0.104 ns with the fill at slow, hold +0.091 ns with the fill and +0.066 ns without at fast), fill-capacitance (12.44% added), check-fill-keepout, check-liberty (2.8 ps at slow), check-current (25.0%), check-current-pair (20.3%), check-pair, check-topmetal2, check-halo (hold +0.468 ns at fast), check-seam (171 s), stripe-fill-density (Activ 36.32%, the least over its minimum), the power report (99.348 mW), the pair's flat timing (hold +0.091 ns over the pair and +0.401 ns on the halo hops at fast) and fill-power (99.6 mW, 101.7 mW with the fill).

Not run
-------

* The kit's extra DRC rules on r42 and l9, which the release bars leave out of levels over 10,000 cells and which take about 17 GB.
* The ``--seed 2`` mutant draws on release 1.7's RTL.
* The drill level, which builds at commit 71ce87b alone. Its patch no longer applies to the RTL of release 1.7 (hunks in ``cpe_pool.sv`` and ``cpe_stripe.sv``).
* A committed bench of four copies in a chain.
