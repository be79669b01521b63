Halo capture and fused-pass rate mended, layouts r34 and l5
===========================================================

Two faults were found in the RTL of release 1.4, at both lane counts. Both are mended in one change of the RTL, and cpe_stripe and cpe_stripe_l4 were laid out again from it in runs r34 and l5. The RTL freeze of the change is commit 92314b2, and the layouts were built at commit 02b91b4, whose flow inputs differ from it only in the synthesis script. Neither layout has had a whole sign-off or a release run.

Halo words of a narrow layer
----------------------------

The halo transmitter held a group-row's two halo columns in one register set, which also shifted the words out, one a cycle. A group-row of a narrow layer with one or two input channels drains right behind the group-row before it, so its column ``W' - 2`` arrived while the earlier words still queued. The load of the new column lost to the shift in the same cycle, and at column ``W' - 1`` the count and tag were loaded over the words still queued, which were never sent. The RTL's assertion "halo capture overwritten before it was queued" fired, and the east neighbour computed column 0 of the next layer from a wrong halo column or waited for words that never came.

A capture slot now takes columns ``W' - 2`` and ``W' - 1`` and moves whole into the word queue in a cycle in which the queue holds at most one word. The specification's section Halo transmit stage derives that the slot is always empty or moving when a capture arrives, and the SBY proof of the link covers the capture in its new task ``capture`` at both lane counts. The proof was seen to fail on the old transmitter at step 24.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``narrow_halo`` at 8 lanes (L 4, ``Cin0`` 8, H 8, Cout 8, 1, 1, 7, pool on layer 1)
     - assertion fires, a layer-3 word with the wrong high byte (``c0df2c`` for ``c0dfec``)
     - every east word matches the model
   * - ``narrow_halo`` at 4 lanes (L 4, ``Cin0`` 1, H 16, Cout 10, 1, 9, 2, pools on layers 0, 1 and 3)
     - assertion fires, ``c0ddec`` for ``c0dde2``
     - every east word matches the model
   * - ``pair_narrow_halo`` at 8 and 4 lanes
     - assertion fires in copy 1, copy 1's egress beats wrong
     - passes

The audit of the other holders of a group-row (the row buffer's write-back buffers, the pool's even row, the requantizer's parameter and unit queues, the shadow registers and the egress buffer) found each with room for the next group-row at both lane counts. The smallest margins are 4 cycles in the write-back buffers at 8 lanes and 3 cycles in the requantizer's parameter prefetch at ``Cin = 1``.

Rate of fused passes
--------------------

A unit of layer ``l + 1`` was ready only once its newest input row was written back, some 40 to 55 cycles after the issue of the unit of layer ``l`` that made it. The deepest ready layer went first, so layer ``l + 1`` ran every ready unit back to back and layer ``l`` then ran in bursts, with the array idle while the next row was written back. With rings of 4 rows the layer before could run only one row ahead.

The mend has four parts, each stated in the specification (Function and schedule, Ring depths, Throughput):

* Units are issued in turns, from the layer after the one that last finished a row, and a layer keeps the turn for the other groups of its row, and after an even row where it feeds a pooled layer.
* A written-back row counts as present at the first word of its last group. An RTL assertion in the row buffer fails on any read of a word that still waits in a write-back buffer.
* An unpooled layer after the first, of up to 15 channels, whose layer before does not pool, has a ring of 5 rows. The halo store's rings and the first credits follow, as the interface's capacity rules and halo link state.
* A unit of two or more channels may start at the last tap of a unit of one channel, and a chosen unit of one channel stays chosen while it waits for its spacing.

The bench's ``fused_rate`` runs measure the mean cycles between output rows over the middle half of a 48-row image, with no neighbours and both streams never stalled, and fail above the bound that the header gives:

.. list-table::
   :header-rows: 1

   * - ``Cin0``, ``Cout0`` then ``LANES``
     - Bound, 8 and 4 lanes
     - Before, 8 lanes
     - After, 8 lanes
     - Before, 4 lanes
     - After, 4 lanes
   * - 1, 1
     - 32, 32
     - 37.5
     - 32.0
     - 37.5
     - 32.0
   * - 2, 2
     - 36, 36
     - 44.5
     - 36.0
     - 44.5
     - 36.0
   * - 2, 8
     - 90, 108
     - 101.5
     - 90.0
     - 108.5
     - 108.0
   * - 3, 3
     - 54, 54
     - 54.0
     - 54.0
     - 54.0
     - 54.0
   * - 8, 2
     - 90, 90
     - 90.0
     - 90.0
     - 90.0
     - 90.0

The three further passes of the case (a pooled first layer, a pooled last layer, three layers of ``Cin`` 2) met their bounds before and after. ``FIGURE row_cycles`` stays 288 and ``FIGURE cin1_row_cycles`` 16 at both lane counts. Measured outside the bench, 206 shapes of two to four layers on one copy met their bounds at both lane counts after the mend, where 118 (8 lanes) and 97 (4 lanes) had missed. On a chain of four copies 2 of 136 shapes still miss at 8 lanes, a layer of 16 channels after one of 2 channels at 181.75 cycles an output row against 180. No committed bench runs a chain's rate, and the review table lists the miss (FR-4).

The changed plan was reviewed on its own. The review found one fault, in the text: the example given for stopping the fifth ring row at 15 channels was rejected with rings of 4 as well. The specification now gives the halo store rule as the reason (FR-5).

Layouts
-------

Runs r34 and l5 are ``make gds`` of each macro at commit 02b91b4, with the frozen outlines and the flow of release 1.4. A CI run of commit c74e91f, whose flow inputs are the same, rebuilt both byte for byte and ran sign-off's early and layout checks, equivalence and the project's checks on them. Figures at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - cpe_stripe, release 1.4
     - r34
     - cpe_stripe_l4, release 1.4
     - l5
   * - cells synthesized
     - 
     - 118,186
     - 118,474
     - 71,858
     - 71,690
   * - utilization with and without spare cells
     - 64 to 68%
     - 67.55%, 66.42%
     - 68.10%, 66.97% (missed)
     - 66.88%, 65.48%
     - 67.30%, 65.88%
   * - setup, sign-off (unfilled)
     - 0 ns
     - +0.340 ns
     - +0.251 ns
     - +0.270 ns
     - +0.368 ns
   * - hold at fast, sign-off (unfilled)
     - 0 ns
     - +0.062 ns
     - +0.060 ns
     - +0.079 ns
     - +0.037 ns
   * - setup and hold with the fill grounded
     - 0 ns
     - +0.116 ns, +0.093 ns
     - +0.108 ns, +0.088 ns
     - +0.109 ns, +0.096 ns
     - +0.140 ns, +0.064 ns
   * - insertion delay, slow, typical, fast
     - 3.0 ns
     - 2.661, 1.697, 1.145 ns
     - 2.738, 1.755, 1.198 ns
     - 2.787, 1.795, 1.233 ns
     - 2.539, 1.669, 1.164 ns
   * - skew, slow, typical, fast
     - 0.6 ns
     - 0.413, 0.238, 0.158 ns
     - 0.381, 0.224, 0.161 ns
     - 0.311, 0.214, 0.164 ns
     - 0.419, 0.271, 0.187 ns
   * - scan chains
     - 8, within one flop
     - 2,907 and 2,908
     - 2,927 and 2,928
     - 2,062 and 2,063
     - 2,074 and 2,075
   * - spare clusters, reach
     - the rules of release 1.3
     - 151, 140.5 um
     - 151, 141.6 um
     - 138, 136.6 um
     - 141, 135.0 um
   * - Liberty against flat timing
     - 50 ps
     - 2.6, 1.7, 1.1 ps
     - 2.5, 1.5, 1.1 ps
     - 2.9, 1.5, 1.1 ps
     - 2.1, 1.5, 1.0 ps

Router, antenna and sign-off's layout checks (placement, macros, grid, routing, antenna, slack, electrical, clocks) pass on both, and the routed netlists are proven equal to the mended RTL.

r34 misses the utilization limit by 0.10%. Release 1.4 had 67.55%. The capture slot and the sequencer add 155 registers and their logic, about 0.3% of the core together, and the rest moves with the synthesis draw and the repairs. The first synthesis of the mended RTL (commit 4e42987) drew 120,052 cells and 2,719,472 um2, where the two mends alone drew 118,677 and 118,429 cells, and its layout came out at 68.24%. Synthesis now keeps the best of four draws (commit 02b91b4), 118,474 cells and 2,685,951 um2, and the layout came out at 68.10%. Taking the synthesis buffers out before placement, tried on that netlist and not kept, gave 68.07%, because the repair after placement put most of them back and the spare grid grew by six clusters. The miss stands in ``signoff/pending``. The derivative keeps 0.70% of margin.

Checks run
----------

* Function at both lane counts: sign-off's design, bench and coverage checks of all four levels pass, 12 bench runs each, with the new cases. Mutants: cpe_stripe catches 28 of 30 and 19 of 20, cpe_pair 27 of 30 and 19 of 20, cpe_stripe_l4 28 of 30 and 19 of 20, cpe_pair_l4 27 of 30 and 19 of 20. The first draw of cpe_pair caught 25 of 30, under its bar, and the pair cases ``pair_cout64`` and ``pair_layer2_groups`` and a credit hold of 300 cycles now catch survivors 24, 35 and 92 (``tb/README.rst``).
* ``make formal``: every task passes at both lane counts, the new ``capture`` tasks among them.
* ``make lint`` at both levels, ``make model-check`` and the bad case sets pass.
* The equivalence bad-input test ended without an answer on r34, because the gate that it damages, the first of its type by name, lay in the pool's compare. It now damages a gate on an ingress register, and finds the difference at both lane counts (commit e668fa4).
* CI's whole list on commit c74e91f, with ``make -k``: everything passed but the pair's mutant draw and the equivalence bad-input test, both answered since, and the utilization of r34, which ``signoff/pending`` lists.

Not run
-------

* No whole sign-off of r34, l5 or their pairs, and no release run of the mended RTL. Sign-off's drc, lvs, power, ir and the pairs' runs were not made on them, nor the project's checks that run only in ``make signoff`` (density, seam, current density, fill power).
* The drill level was not rebuilt on r34. Its change starts from the released layout, so it builds and signs off at commit 71ce87b only.
* The survivor proofs of ``make mutant-proofs`` and the ``--seed 2`` draws were not run again on the mended RTL. The survivors of the default draws repeat earlier draws' changes.
* The four-state runs of the benches were not repeated after the pair cases were added.
* No committed bench measures the rate on a chain of copies.
