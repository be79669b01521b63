Design review of cpe_stripe
===========================

The specification went through four independent reviews. Each worked concrete cases through it and recomputed its budgets, and each row below is a fault that a review showed with a failing case. The fix is the one that the specification, the interface and the integration notes now carry.

The status gives what was seen. "Passes" means that every bench run named in the row was run once on the RTL of the first synthesis (see runs/README.rst) and ended with ``BENCH PASS``. "Fails" names the runs that did not. "To run" means that the test or run does not exist yet or has not been run, and "no test" that the fix is a rule for the chip that no bench of this level can check.

Plan review
-----------

The first two rounds reviewed the plan before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Two copies run layer 0 (Cin 1), layer 1 pooled (Cin 8) and layer 2 (Cin 8). A layer-2 credit was taken for every layer-1 group-row, so rows 0 to 3 of layer 1 used all four credits to send two pooled rows, and both copies waited for ever. ``Cout`` above ``LANES`` deadlocked the same way.
     - high
     - One credit on line ``l + 1`` for each next-layer row produced, taken at the first group of the unit that produces it. A unit that produces no such row takes none.
     - pair_dr1, pair_cout16 (Cout 16 into Cin 16), SBY proof of credit conservation
     - pair_dr1 and pair_cout16 pass, proof to run
   * - DR-2
     - One layer with Cin 1 and Cout 72 passed every capacity rule but needed 72 of the 64 requantization entries, so channels 64 to 71 used other channels' bias and scale.
     - high
     - The sum of ``Cout`` over a pass is at most 64 and every layer but the last has ``Cout`` at most 32. A pass that breaks either is rejected with a status beat.
     - limits (64 entries accepted and bit-exact, 65 rejected with the engine idle)
     - passes
   * - DR-3
     - At Cin 1 a group-row of 16 egress beats was planned every 9 cycles, but the 64-bit egress moves one every 16.
     - medium
     - A group-row takes ``max(9 x Cin, 16)`` cycles. Requantization drains one column a cycle, and the egress buffer holds a whole group-row and its status beats (40 beats, later 48, see DR3-3).
     - cin1 (16 cycles a group-row, data checked), stalls
     - passes (``FIGURE cin1_row_cycles 16``)
   * - DR-4
     - At LANES 6 the workload needs two group-rows a row (576 cycles against 288), and at LANES 4 its 576 tap words exceed 512, so it is rejected and prints no figure.
     - medium
     - Every rate is stated per group-row of 16 columns by ``LANES`` channels, and the workload uses ``Cout = LANES``. Model and testbench take ``LANES`` from ``cpe_pkg``.
     - workload (prints ``FIGURE row_cycles``, at most 288)
     - passes (``FIGURE row_cycles 288``)
   * - DR-5
     - Layers 0 and 1 both pooled. Deepest-first issued a layer-1 row between rows ``2n`` and ``2n + 1`` of layer 0, and its even row overwrote layer 0's in the single pool buffer.
     - medium
     - A pooled unit is rows ``2n`` and ``2n + 1`` of one group, issued back to back, and it is ready only when both rows are.
     - pool2 (bit-exact), testbench assertion that one unit at a time writes the pool buffer
     - passes
   * - DR-6
     - A, the east copy granted four credits for pass 2, was reset alone and granted four more, so the west copy held eight and overran the ring. B, the west copy was in reset when the east copy granted its credits, which were lost, and both copies waited for ever.
     - high
     - Sender counters saturate, the receiver checks every tag and drops words beyond its grants with a flag, and every copy of a chain is reset together and configured only after every release.
     - pair_dr6a, pair_dr6b, pair_reset (each reset alone and both together at the minimum length, and an access in the first cycle after each release)
     - pair_dr6b passes, pair_dr6a and pair_reset fail (tests under revision)
   * - DR-7
     - Layer 0 with Cin 32 and R 4, ingress running ahead. A slot freed at issue took the new row's channel 1 by cycle 5, while the array read the old row's channel 1 at cycle 9. The halo ring failed the same way, with a read and a write on one address.
     - high
     - A slot is freed, and its credit returned, only after the last group of the last output row that uses it has read channel ``Cin - 1``.
     - cin32_stream (bit-exact, ingress never held back), testbench assertion on the halo store address, SBY proof of the ring pointers
     - passes, proof to run
   * - DR-8
     - Sixteen requantization units, each with a 25 x 16 multiplier built without a full-adder cell, and the flow's trees and hold cells put the plan near 135,000 cells at LANES 8, where the sizing rule would have cut LANES to 6.
     - high
     - Requantization at one column a cycle (about 20,000 cells), an estimate of about 115,000 cells, and ``LANES`` and the outline set from the first synthesis and placement.
     - runs/ records of the first synthesis (cells by unit, ``LANES`` choice) and placement
     - recorded in runs/
   * - DR-9
     - With the row buffers flush with the north edge, the centre of that edge, where ``core_clk`` and most north pins sit, lay over an SRAM that blocks Metal1 to Metal4.
     - low
     - A strip of about 100 um along the north edge holds the ingress port registers above the row buffers.
     - floorplan check (pin sides, pins reaching cells), picture of the first placement in runs/
     - floorplan check passes in r15 (strip now 40 um, see LY-2), picture in runs/
   * - DR-10
     - The read margin assumed 0.1 ns of setup where the scan flip-flop needs about 0.31 ns at the slow corner, so the margin is 0.46 ns and not 0.7. The SRAM inputs need 0.85 to 0.91 ns of hold at the slow corner, which a register on the same leaf misses by about 0.6 ns.
     - low
     - Budget taken from the kit's Liberty views, read registers at the SRAM pins, and a delay cell on each driven SRAM input, counted in the cell estimate.
     - runs/ record of placed and routed timing, every SRAM read path at the slow corner and SRAM input hold at the slow and fast corners
     - passes in r15 (setup +0.050 ns at the slow corner, hold +0.068 ns at the fast and +0.154 ns at the slow corner, over every endpoint)
   * - DR2-1
     - The east copy started a pass whose layer 0 is pooled and granted 6 credits, while the west copy's counter saturated at the depth of its own last pass (4). Two credits were lost and the pass hung.
     - high
     - Every sender counter saturates at the fixed maximum depth 6, and it is never cleared or reloaded when a pass is configured, starts or ends (*Interface of cpe_stripe*, Halo link).
     - pair_depth, including the first pass after reset
     - passes (test under revision)
   * - DR2-2
     - Copies 0 to 3 in a pass, copy 1 reset with its neighbours 0 and 2. Copy 3 still waits for halo words from copy 2, which has lost its pass, and hangs.
     - high
     - Every copy of a connected chain is reset together before any is configured again, and a reset of one copy loses the pass in the whole chain (*Integration of cpe_stripe*, Reset).
     - no test with four copies, since cpe_pair holds two. The rule is stated, and pair_reset covers both copies reset together.
     - pair_reset fails (test under revision)
   * - DR2-3
     - After a rejected ``PASS`` packet, or a reset in mid-pass, the DMA keeps sending the pass's pixel beats. Nothing accepts them, so the ingress and the DMA hang.
     - medium
     - Pixel beats that arrive with no active pass are accepted and discarded (*Interface of cpe_stripe*, Passes).
     - idle_pixels (after a rejection), reset (after a mid-pass reset)
     - passes
   * - DR2-4
     - The rule to set ``LANES`` nearest 105,000 cells would choose 7 lanes at the estimate of 115,000, which halves the rate of an 8-channel output and rejects the weights of a layer with Cin 32 and Cout 8.
     - low
     - ``LANES`` stays 8, because 8 fits the outline and the 150,000-cell sign-off capacity, and 105,000 is an estimate, not a target.
     - runs/ record of the first synthesis
     - recorded in runs/

Specification review
--------------------

The third round reviewed the interface specification and the plan against the first RTL and its first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR3-1
     - Halo words go from the east port registers of one copy to the west port registers of the next, and credits go back from west to east. Whichever way the clock arrives later, one of the two directions captures on the later register and loses hold margin by the difference. The port limits allow an external delay of 0, so each copy meets hold alone, while the pair, with up to 0.6 ns between its west and east port registers, can miss hold at the fast corner.
     - medium
     - The clock plan puts the west and east port registers of a copy at matched clock arrival, within 0.1 ns of each other at every corner, measured by the project's clock check.
     - flat timing of cpe_pair in both modes at three corners, with the setup and hold of the halo hop in both directions
     - passes in run r19 (flat pair timing and check-halo at three corners in both modes). The port registers spread by 0.023 ns at the slow corner with their own clock branch (LY-7), and at the fast corner the east halo data hold with +0.429 ns and the west credits with +0.446 ns.
   * - DR3-2
     - "Every input is registered" cannot hold for ``m_axis_tready``, because a registered ready repeats or drops a beat, nor for ``rst_n``, ``scan_en`` and ``scan_mode``.
     - medium
     - The interface lists these four inputs as the exceptions.
     - every stripe run checks the egress beats against the model, and stalls adds back-pressure
     - passes
   * - DR3-3
     - At Cin 1 a group-row's egress room is reserved from the issue of its unit until its last beat leaves, about 46 cycles. With a unit every 16 cycles, about 47 beats are reserved when the next unit is due, so a 40-beat buffer held the issue back and the 16-cycle rate had no margin.
     - medium
     - 48 beats, derived in the specification (Egress buffer) from that latency.
     - cin1 (``FIGURE cin1_row_cycles``, at most 16)
     - passes (16)
   * - DR3-4
     - The halo transmit buffer had no size and no rule against overflow. A group-row of a narrow layer with Cin 1 or 2 drains right behind the one before it, so its columns ``W' - 2`` and ``W' - 1`` arrive while the words of the earlier group-row still queue (L 4, Cin0 8, H 8, Cout 8, 1, 1, 7, pool on layer 1 only, ``east_present`` = 1). Taken into the registers that queue those words, the new column or the queued words were lost.
     - high
     - A capture slot takes columns ``W' - 2`` and ``W' - 1`` of a group-row and moves into the word queue in a cycle in which the queue holds at most one word. The queue sends one word a cycle and the ingress waits while it holds words, so at most one word enters the transmit register in a cycle, and one register stage ahead of the east port is enough because the link drains one a cycle. The slot always moves before the next capture starts, as derived in the specification (Halo transmit stage). RTL assertions check the ingress and the slot.
     - narrow_halo (cpe_stripe), l4/narrow_halo (cpe_stripe_l4), pair_narrow_halo, every bench run with the assertions, SBY proof of the capture (task ``capture`` at 8 and 4 lanes)
     - passes
   * - DR3-5
     - A reset is asserted asynchronously, so it withdraws ``m_axis_tvalid`` and ``s_axis_tready`` between clock edges, while the DMA and the egress consumer may not be in reset and see a handshake broken.
     - low
     - The integration notes require the DMA channel and the egress consumer of a copy to be reset with it. A beat in flight at the reset is lost.
     - none, a rule for the chip
     - no test
   * - DR3-6
     - The share of IR drop in the TopMetal2 grid was 6 mV in the specification and 5.4 mV in the integration notes.
     - low
     - 0.5% of the typical 1.2 V, 6 mV, in both, because sign-off's drop check runs at the typical corner.
     - static drop of cpe_pair
     - to run
   * - DR3-7
     - At Cin 1 an intermediate layer runs at 16 cycles a group-row, not at the 9 x Cin = 9 that the requirements ask for. Passes of several layers fell short at Cin 2 as well. Two unpooled layers, ``Cin0`` 2 to 2 and then 2 to ``LANES``, took 44.5 cycles an output row against 36, because the deepest ready layer went first and rings of 4 rows let the layer before it run only one row ahead of its write-back.
     - medium
     - The specification records the deviation at Cin 1. Requantization drains one column a cycle (DR-3), so a group-row takes ``max(9 x Cin, 16)`` cycles. Units are issued in turns, unpooled rings of later layers up to 15 channels hold 5 rows, and a written-back row counts as present before its write-back ends (FR-1 to FR-7). A fused pass then takes the sum over its layers of ``N_l x G_l x max(9 x Cin_l, 16)`` cycles an output row (*Interface of cpe_stripe*, Throughput).
     - cin1, and the fused_rate runs of the stripe bench at both lane counts
     - passes (fused_rate at its bound for all eight passes at both lane counts)
   * - DR3-8
     - The specification said that weight reads alternate between the two weight SRAMs. At Cin 1 a unit ends on tap word 8 and the next starts on word 0, both in SRAM 0.
     - low
     - The specification states that each weight SRAM has its own address register and can be read in any cycle.
     - cin1, fused4
     - passes
   * - DR3-9
     - It was unclear how credits are counted when pulses on one line follow each other.
     - low
     - The interface states one credit for every cycle in which the line is at 1.
     - pair_dr1, pair_cout16, pair_stalls
     - passes
   * - DR3-10
     - The estimate of 17,000 flip-flops was low, and the scan chains and area followed from it.
     - low
     - The first synthesis gives 22,838 registers, and the specification takes this figure, with chains of about 2,855 flip-flops.
     - runs/ record of the first synthesis
     - recorded in runs/

Findings of the first clock check
---------------------------------

The project's clock check on the first routed block found a fault in the plan itself. The change was made to the plan with its reason, and it relaxes no requirement, since the requirements bound the skew between the registers that exchange data.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - CK-1
     - The plan counted clock gates' own clock pins in the skew. A gate's clock pin leads the registers behind it by its stage of the tree, about 1 ns at the slow corner, so the skew read 1.21 ns while registers and SRAMs spread by 0.25 ns.
     - low
     - Skew is taken over register and SRAM clock pins, and insertion delay over every sink, gates included. The gating check times each gate's enable.
     - check-clock at slow, typical and fast
     - passes for skew; the west and east port registers' spread of 0.106 ns at the slow corner misses the plan's 0.1 ns target

Changes after the first layout
------------------------------

The first layouts of the planned floorplan did not route, and sign-off rejected the first reset constraints. The changes below were made to the plan to fix that, each with the case that forced it from the runs in runs/. They change the architecture, so they go to a review of their own, and their status is "to review" until it has been held. The run named with each change is the one that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Change
     - Covered by
     - Status
   * - LY-1
     - Half of the north pins sat above the row buffers, so the ingress registers spread from y 1389 um to 3139 um and their buses crossed the macro stack, where global routing reached 455% of capacity (run r0).
     - high
     - The north pins lie on the span east of the row buffers, where the ingress is placed, and ``core_clk`` alone stays at the centre of the edge.
     - r15, floorplan check of pin sides and pins reaching cells (389 of 389 items pass)
     - reviewed, no fault shown
   * - LY-2
     - Once the north pins had moved east of the row buffers (LY-1), the strip of 100 um along the north edge held only the clock root under ``core_clk`` and took 60 um of height from the cells below (run r1).
     - low
     - The north strip is 40 um, which still keeps ``core_clk`` over cells and not over an SRAM (DR-9).
     - r15, floorplan check
     - reviewed, no fault shown
   * - LY-3
     - Read registers sat on average 126 um from the data pins of a row buffer SRAM and 182 um from those of a weight SRAM, the data pins missed their capacitance limit and the read path missed setup by 0.48 ns. The weight store's address pins saw 1.68 ns of slew against 0.6 ns (run r0). Fencing the registers into bands of 36 um left 8 um of an 80 um channel for the bank's buses (run r1).
     - high
     - Registers at SRAM pins are fenced into a band of 36 um at the pin edge, found by connectivity, and read channels are 120 um where pin edges face.
     - r15, routed and signed-off setup of every SRAM read and input path at the slow corner (+0.050 ns worst)
     - reviewed, no fault shown
   * - LY-4
     - With cells in the 20 um gaps between stacked macros and the two row buffer columns 20 um apart, global routing overflowed by 29,445 tracks around the stack (run r3). Blocking the gaps and a 4 um pin halo left 22,453 (run r4), because the buses of the west column ran the whole channel to its east mouth.
     - high
     - The gaps between stacked macros carry no cells, rows keep a 4 um halo at macro pin edges, and the two row buffer columns stand 100 um apart, so that the west column's buses drop south.
     - r5 (9,356 tracks over), r6b against r7 (83 against 329 tracks), r15 (0 router violations)
     - reviewed, no fault shown
   * - LY-5
     - The plan drew the egress beside the weight store. A fence there made global routing overflow by 44,603 tracks around the weight store's channel, with a routed setup estimate of -2.28 ns and 128 nets over their capacitance limit (run r14e).
     - low
     - The egress is not fenced, and the placer chooses its place. On the netlist of run r14 it lay east of the middle and on that of run r15 mostly beside the weight store, and its south outputs met their 2.9 ns budget in both.
     - r14, r15 sign-off setup at the south ports
     - reviewed, no fault shown
   * - LY-6
     - ``rst_n`` in the north input group was timed for setup against ``core_clk`` with its hold cut, which sign-off rejects for an asynchronous input (run r10). With a bound of 3.0 ns in both modes, recovery in scan shift missed by 3.58 ns on 23,236 of 23,332 registers, because scan mode bypasses the synchronizer and ``rst_n`` reaches every register through the reset tree, about 5 ns deep (run r11).
     - medium
     - ``rst_n`` has no port budget. It is bounded by ``set_max_delay`` 3.0 ns to the synchronizer in functional mode and 20 ns, half the shift period, in scan shift, with hold and removal cut in both and the reasons written in the constraints.
     - r15, sign-off constraint, exception and timing checks in both modes (shift setup +12.86 ns)
     - reviewed, no fault shown

Review of the changes after the first layout
--------------------------------------------

A second independent review took the requirements and the plan as changed after the first layout, and worked its cases through them. It showed no fault in the changes LY-1 to LY-6, and reported the faults below. Each was checked against the sign-off run r16 of the routed stripe and the RTL.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - RV-1
     - The clock slew was given at the typical corner only, and scaled by the cells' slow-to-typical ratio of 1.54 it would pass 150 ps at the slow corner.
     - low
     - No change. The constraints set no slew limit on clock paths, and sign-off bounds clock-pin slew at the typical corner, where the tree gives 101 ps. The plan now says so.
     - r16, sign-off clocks
     - passes
   * - RV-2
     - Reset recovery in functional mode was said to have no budget, and a reset tree of 6 to 9 ns behind the synchronizer would miss it.
     - none (wrong)
     - The tree depth was inferred from the scan-shift bound, whose slack counts against 20 ns. Sign-off times recovery and removal in both modes at every corner, and they pass.
     - r16, sign-off slack (39 of 39 items)
     - passes
   * - RV-3
     - The port budgets were said to leave out the clock insertion delay, so that ``s_axis_tready`` would miss its 3.2 ns budget.
     - none (wrong)
     - Sign-off counts the port budgets from the mean clock arrival at the registers, as the constraints do with ``at_mean_arrival``, and every port meets its budget.
     - r16, sign-off sdc and slack
     - passes
   * - RV-4
     - Nothing bounded the skew between an SRAM clock pin and its read registers, against read margins of 0.46 and 0.44 ns.
     - low
     - No change. Each SRAM clock pin hangs on a leaf of its own read registers, and every read path is timed with its real skew.
     - r16, sign-off slack at the slow corner (worst path elsewhere, +0.050 ns)
     - passes
   * - RV-5
     - The plan had no metal fill, and the kit's density rules would fail TopMetal1 at about 10% against 25% and could fail Metal5.
     - medium
     - The block carries no metal fill. Sign-off's DRC of the block passes with the main and extra rules and leaves density out, as it says in its notes. The integration notes leave the fill of Metal1 to TopMetal2 to the NPU top, over the macros' area too, and the density rules are not run at this level.
     - r16, sign-off drc
     - open for density, clean otherwise
   * - RV-6
     - The TopMetal2 grid that the integration notes assume carries about 160 mA a copy within its 6 mV share, while the clock alone draws about 146 mA.
     - medium
     - The workload power of the routed stripe is 202 mW at the typical corner, about 168 mA, so the assumed grid is too coarse. The grid of cpe_pair is sized from this figure and its drop measured there.
     - r16 power; cpe_pair static drop
     - passes. Straps every 80 um read 0.59% of drop in sign-off (run p2); every 60 um they read 0.478% on ``VDD`` and 0.476% on ``VSS`` against 0.5% (run p3)
   * - RV-7
     - Requantization was said to wrap for shifts of 40 and more, since the rounding constant no longer fits 41 bits.
     - none for the RTL
     - The RTL shifts twice the product in 42 bits and rounds on the last bit, which is exact for every shift from 0 to 63. The generated case ``shifts`` runs shifts 39, 40, 41 and 63 with the largest biases and scales.
     - bench run ``cin32_stream,tall,shifts``
     - passes
   * - RV-8
     - The reasoning about hold between two abutted copies was inconsistent, and a fast-corner miss of about 0.02 ns could not be fixed outside the macro.
     - low
     - The flat timing of cpe_pair at the fast corner decides it, with both copies' netlists and parasitics in one session.
     - cpe_pair flat timing
     - passes in run p1, hold at the fast corner +0.519 ns (east data) and +0.401 ns (west credits)
   * - RV-9
     - The insertion delay was given as a mean arrival, and skew was not defined as maximum minus minimum.
     - low
     - The plan gives the late-derated maximum arrival (2.44 ns at the slow corner) and the skew as maximum minus minimum arrival over register and SRAM clock pins (0.33 ns), as the project's clock check measures them.
     - check-clock
     - passes
   * - RV-10
     - The 6% growth allowed for repair, the tree and hold cells was short: routed cells came 9% over the synthesized and scan cells, and utilization ended at 67.2% against 66%.
     - low
     - The flow allows 9% for that growth when it sizes the die, so the frozen outline is 1588.8 x 3177.6 um, and the routed block fills 65.8% of its core.
     - check-utilization, run r17
     - passes

Changes for closure
-------------------

The changes below were made after the whole sign-off of run r18, each forced by a figure of a run. They change the clock structure and the constraints of the pair, so they went to an independent review of their own (next section). The run named with each change is the one that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Change
     - Covered by
     - Status
   * - LY-7
     - The stock tree, built over all registers at once, left the west and east port registers 0.123 ns apart at the slow corner against the plan's 0.1 ns (run r17). The west halo tag and credit registers sat near the middle of the die and the east data registers 600 um north of their pins.
     - medium
     - The 58 port registers are held at their pins during global placement and clocked from a branch of their own, one buffer at the middle of the die driving two mirrored chains to leaves at the two edges, tapped where the branch lands on the register mean.
     - check-clock at three corners (spread 0.027, 0.018 and 0.013 ns in run r19), check-halo, pair-flat-timing
     - passes
   * - LY-8
     - The clock stage looked for an SRAM's read registers only on the nets of its data pins. Once repair had buffered the weight store's read data, both weight SRAM clocks went to leaves of input registers 0.4 ns later than the read registers, and routed setup fell to +0.04 ns (run r19 before the fix).
     - medium
     - The stage follows read data through buffers to the read registers and takes the net with room, on or one level above their leaves, whose clock arrives first.
     - routed setup +0.20 ns at nominal RC, sign-off slack of run r19
     - passes
   * - LY-9
     - The ECO judged the routed block at nominal RC and found nothing to do, while sign-off's slow corner at max RC read -0.045 ns on a row buffer write-data path (run r19 before the fix).
     - high
     - The ECO reads the nominal extraction with each corner's capacitance scaled as sign-off scales it, and repairs and routes again when setup is under the margin or hold is negative.
     - sign-off slack of run r19 (all 39 items pass)
     - passes
   * - LY-10
     - The hand-off views, flat pair timing and the project's timing checks read the kit's standard-cell Liberty, while the flow and sign-off read the platform's faster copy. One requantizer path read -0.171 ns in flat pair timing and +0.112 ns with the platform's views on the same parasitics (run r19).
     - medium
     - Every timing script reads the platform's Liberty where the platform has it, and each view's SPEF is extracted at its corner's scaled RC.
     - check-liberty, pair-flat-timing, check-halo of run r19
     - passes
   * - LY-11
     - Sign-off of cpe_pair counted the port budgets from the ``core_clk`` pin, since the copies' registers lie inside their views, while every arc of a view carries a 2.2 ns tree. ``s1_axis_tready`` read 0.76 ns late and ``scan_in`` 1.66 ns short of hold, and both were listed as faults of the tool (run p3).
     - high
     - The pair's ports are timed against a virtual ``core_clk`` whose source latency is the copies' mean register arrival at the corner, recorded beside each view. The chip's tree must clock the neighbours with that latency (integration notes).
     - sign-off slack, sdc and constrained checks of cpe_pair (36 of 36 slack items pass in run r19)
     - passes

Review of the closure changes
-----------------------------

A fourth independent review took the changes LY-7 to LY-11 with their commits and the figures of run r19, and worked its cases through them. It found the fanout, clock limits, clock gating, SRAM clock pins, scan shift, the corner chosen for the pair's latency, the capacitance scaling and the guards of the new checks sound, and reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RC-1
     - The pair's virtual clock left out the pair's own clock feed, 0.263 ns at the slow corner and 0.11 ns at the fast, so the copies' registers sat that much after the clock that the budgets counted from. At the slow corner the input budgets became 2.94, 2.64 and 2.04 ns against the specification's 3.2, 2.9 and 2.3 ns.
     - medium
     - The latency is the clock's arrival at the copies' ``core_clk`` pins plus the copies' mean register arrival.
     - sign-off slack and sdc of cpe_pair (latency 2.586 ns late at slow, setup +0.903 ns, hold +0.116 ns)
     - passes
   * - RC-2
     - The recorded mean register arrival carried no derate, while the pair derates the views' arcs that contain the copies' trees, so input hold and output setup read about 0.11 ns optimistic at the slow corner.
     - low
     - The virtual clock takes the arrival derated early by 0.95 and late by 1.05, as the copies' trees are.
     - sign-off slack of cpe_pair
     - passes
   * - RC-3
     - The port registers' branch landed 0.21 ns before the register mean at the slow corner, and the tap's error had no bound, because the tree's levels lie about 0.2 ns apart and the tap was chosen from an estimate.
     - low
     - The eight best ranked taps are each timed while they carry the branch, and an early branch takes up to three buffers ahead of its root. The clock check reports the offset.
     - check-clock, ``FIGURE port_offset`` (-0.031, -0.031 and -0.017 ns at slow, typical and fast)
     - passes
   * - RC-4
     - check-current read only the stripe's current files, which carry nothing on TopMetal1, so a TopMetal1 strap narrowed to 0.9 um would pass while the pair's files carry up to 14 mA there and 21 mA on TopMetal2.
     - medium
     - check-current-pair judges the pair's own current files on the pair's DEF, with the copies' abstract.
     - check-current-pair on the files of run p4 (worst 23.4% of the limit, on a TopMetal1 pin of a copy)
     - passes
   * - RC-5
     - The ECO repaired hold only below 0 ns with no margin, and its extraction and sign-off's differ by a few ps (0.056 against 0.052 ns), so an ECO reading just above 0 could fail sign-off. It also wrote the database with no verdict after routing again.
     - low
     - The ECO repairs hold to 0.02 ns at sign-off's RC and stops on negative slack after routing.
     - sign-off hold +0.055 ns in run r19
     - passes
   * - RC-6
     - check-halo's bad input tested only late outputs and a removed check, never hold, and pair synthesis did not hash the pair's interface constraints or the latency files.
     - low
     - check-halo-bad also moves the halo outputs 2.5 ns early and must fail on hold, and pair synthesis hashes both. The check keeps failing only on negative slack, which is the requirement, and gives the slack of every group as figures.
     - check-halo-bad
     - passes

Review of release 1.0
---------------------

Release 1.0 (commit e375c30) was reviewed with its records. The review found that the chip cannot take the copies as they are, because it has to fill inside them with no view that holds the fill, and reported the faults below with those met while answering them. Release 1.1 answers them on the same RTL and outline.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RL-1
     - Most of the kit's 800 um density windows lie wholly inside a copy, so the chip had to fill inside the copies, 0.42 um from their wires, with no timing view holding that capacitance. The worst setup path of release 1.0 (+0.106 ns) spent 1.5 ns in an ``sg13g2_or2_1`` into 159 fF and an ``sg13g2_inv_1`` into 133 fF, which seven per cent more delay would use up.
     - high
     - The copy ships filled on Activ, GatPoly, Metal1 to Metal5 and TopMetal1. Each ECO round edits, fills afresh, writes the database and then extracts and times with the fill, and the views are written from the last filled round. Repair keeps every data slew under 0.75 ns, so no weak cell drives a long wire.
     - check-fill-timing (both modes, three corners, limits and clock, with the fill), check-fill-timing-bad
     - passes
   * - RL-2
     - The router's extraction sees the database's fill but counts a fill square beside a net at 46% of what a grounded square adds and not at all above or below it, which is less than even a floating square gives. Timing on it is no bound.
     - high
     - Every timing extraction of the filled layout turns the fill into wires of a ground net of its own. Hold is the worse of the unfilled and the filled layout.
     - test-fill-extraction (a net beside a fill square gains the grounded wire's 0.2246 fF, and 0.1969 fF under it), test-fill-extraction-bad
     - passes
   * - RL-3
     - Sign-off's extraction reads the database without its fill: with and without 259,667 fill shapes in the DEF the stripe's parasitics were the same to the last digit, so sign-off's slack of a filled copy is the unfilled one.
     - medium
     - The project's timing with the fill stands in for sign-off's, and the README says that sign-off's slack is taken without fill.
     - check-fill-timing, run r21
     - open (tool)
   * - RL-4
     - Fill placed 1 um from each edge put the TopMetal1 fill of two abutted copies 2 um apart, which breaks TM1Fil.b (3 um) along the whole seam, and sign-off's DRC of cpe_pair keeps only the copies' drawn metal, so it would not see it.
     - high
     - Each layer keeps its fill-to-metal spacing from the edges (0.42 um on Metal1 to Metal5, 3 um on TopMetal1, 1.5 um on Activ and GatPoly). ``make check-seam`` runs the kit's main deck and extra rules flat on clips across the seam.
     - check-seam (no marker in the cores of eight clips over the whole seam, run s1), check-seam-bad (TM1Fil.b and M2Fil.b at the seam, M2Fil.a1 at a clip's cut edge)
     - passes
   * - RL-5
     - The fill's keep-outs round pins and SRAMs had never been seen to fail.
     - low
     - The stripe's keep-out check reads the final GDS and fails on fill within 2 um of a pin, 1 um of an SRAM, its edge clearance or on TopMetal2, and the pair's fill script checks its own keep-outs.
     - check-fill-keepout and check-fill-keepout-bad, pair-fill-keepout-bad
     - passes
   * - RL-6
     - The abstract left TopMetal1 open over the copy, whose TopMetal1 used to hold only its supply straps, so the chip's router and fill could land on the copy's TopMetal1 fill.
     - medium
     - The abstract closes TopMetal1 from 1.36 um inside the edges, with each supply strap cut out with a ring of 1.64 um.
     - make pair (the pair's TopMetal2 grid reaches every strap), check-pair, sign-off lvs of cpe_pair
     - passes
   * - RL-7
     - ``make pair-fill`` stopped on a layout that already held fill, and its blocking read only drawn layers, so it would have filled over the copies' fill.
     - medium
     - The pair fills only its margin, with each copy's outline enlarged by the fill-to-fill spacing kept out on every layer that the copy fills.
     - pair-fill-keepout-bad, make pair-fill-density, sign-off drc of cpe_pair with the density rules
     - passes
   * - RL-8
     - A copy has no TopMetal2, so it cannot meet TM2.c on its own, and no rule may be waived on IHP.
     - low
     - ``decks.density`` stays off at cpe_stripe. ``make stripe-fill-density`` passes only when TopMetal2's rules are the only ones broken, and the pair's density run in sign-off is the evidence for the chip.
     - stripe-fill-density, stripe-fill-density-bad (the unfilled copy fails)
     - passes
   * - RL-9
     - The platform's view of the 256x64 SRAM gives ``max_capacitance : "6.4e-14"`` on ``A_DOUT`` in a pF library. The flow read it as a limit of zero, listed all 128 weight read pins as violated and buffered the read data.
     - medium
     - Every timing script reads a build copy of that view with 0.064 pF.
     - the ECO's log lists no violated pin, and each weight read pin drives its read register (run r21); sign-off electrical
     - passes
   * - RL-10
     - ``constraints/pair_interface.sdc`` took the pair's clock feed as 0 when its file was missing, about 0.25 ns kinder than the specification on input setup and output hold.
     - medium
     - A missing feed stops the constraints. Only the pair's stages before its layout take 0, by ``PAIR_FEED_UNTIMED=1``.
     - sign-off sdc of cpe_pair with the feed file removed (stops with the error), make pair
     - passes
   * - RL-11
     - ``make formal`` was not run for release 1.0.
     - low
     - The proofs were run on the released RTL.
     - run v1 (seven proofs and both covers in 5 min 23 s)
     - passes
   * - RL-12
     - The release target of 1.0 ended in failure: its record step found its folder in use, and check-current-pair failed before a later fix.
     - low
     - The target refuses to start while another sign-off run holds one of its folders, and a failed record run stops it.
     - the release run of 1.1 (runs r22 and p5), which ended green in 105 minutes
     - passes
   * - RL-13
     - The records said that the kit's extra DRC rules never ran on the pair, while a level with under 10,000 cells of its own runs them even in a release (run p4).
     - low
     - The records say what ran. The stripe's extra rules run in a sign-off run of drc and lvs that is not a release.
     - runs r09, r10 and r21
     - passes
   * - RL-14
     - With the fill grounded the slow insertion delay reached 3.040 ns, over the 3.0 ns limit. Its latest branch ran through an ``sg13g2_buf_2`` into 93 fF where an SRAM clock pin had been added.
     - medium
     - The tree takes no ``sg13g2_buf_2``, and the net that takes an SRAM clock pin gets an ``sg13g2_buf_8`` driver.
     - check-clock and check-fill-timing (2.618 ns slow with fill)
     - passes


Review of the power plan of release 1.2
---------------------------------------

Release 1.2 recovers power at the same clock, outline and function. Its plan was reviewed independently against the requirements, the released RTL, the constraints and the clock scripts, for faults at limits, errors and mode changes and against the budgets. Each fault below changed the plan before the RTL did. The runs are recorded in ``runs/r15_power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-16
     - The halo transmitter's credit register loads ``east_credit`` every cycle and is 0 on most cycles. Gated on the credit pulse it would hold its last 1, credits would climb past the window and the receiver would drop words. A gate on the port branch would also add its delay to the west and east spread, and the proofs of the link read its modules without gates.
     - high
     - No port register of any edge and no register of ``cpe_halo_rx`` or ``cpe_halo_tx`` is gated, and the port branch has buffers only. Every new enable comes from registers behind the ports.
     - the benches of both levels, sign-off equiv and the project's equivalence check of the routed netlist, ``make formal`` (run v2, nine proofs and covers), check-clock's port spread at every corner
     - passes
   * - DR-17
     - The gates lead their registers by about 0.8 ns at the slow corner by design, so counting their clock pins in the 0.6 ns skew would fail release 1.1 itself. A tree split near the root ends the common path there, and 5% derates on about 1 ns of uncommon clock cost about 0.1 ns of hold at the fast corner against +0.049 ns.
     - high
     - Skew stays judged over register and SRAM clock pins, and check-clock gives the lead of every gate at every corner. Hold repair works within the frozen outline, and scan chains take each clock group whole, which cuts the hops between branches from 7,598 to 526.
     - sign-off's gating and hold checks in both modes, check-clock (gate leads), check-fill-timing, check-utilization
     - passes
   * - DR-18
     - The clock stage could hang an SRAM clock on a leaf of registers that a gate drives, so that the macro takes each access at the next access's edge. RTL, benches and proofs keep the SRAM on the free clock and pass, and only the routed netlist would fail.
     - high
     - No register that shares a leaf with an SRAM clock pin is gated (read registers, SRAM input registers, the halo store's registers). The clock stage traces every SRAM clock pin back to ``core_clk`` and stops at anything but a buffer. SRAM power is left to the chip enables, which release 1.1 already drives only on reads and writes whose data is used.
     - the clock stage's log (12 SRAM clock pins reach the clock pin through buffers alone), sign-off gatesim on the routed netlist
     - passes
   * - DR-19
     - The first power budget counted all 44 mW of register power outside the MAC array as gateable, while port, read and halo registers stay free, the activation window and weight registers change every cycle, and the broadcast registers were already gated.
     - medium
     - Groups are budgeted by how often their data changes on the workload, from the power report's table of registers clocked while idle. The MAC shadows come first, then requantization, pooling, the ingress skid entries and the layer configuration.
     - make power-report on release 1.1 and on each run of ``runs/r15_power.rst``
     - passes
   * - DR-20
     - A new enable stuck at 1 on a register whose next state already holds its value changes no output, and the proof that would set it aside may not finish at this size.
     - medium
     - Each enable is the register's load condition. Mutants of both levels run with the default draw and with ``--seed 2``. The one survivor that an input can reach (stripe, seed 2, mutant 94 in the layer configuration) is caught by the new case ``fused4_groups``. The others change no output, and ``tb/README.rst`` gives the reason for each. No gate was dropped or changed.
     - mutants of both levels with both draws (``tb/README.rst``)
     - stripe passes both draws; pair default passes; pair ``--seed 2`` catches 24 of 30 against a bar of 26 and stays open

Review of release 1.1
---------------------

Release 1.1 (commit 21c0540) was reviewed with its records and reported the faults below. Release 1.2 answers them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RR-1
     - The review table and the plan's verification section said that people did the work.
     - low
     - Both say what was done: independent reviews that worked concrete cases, and a testbench written from the interface specification without reading the RTL.
     - this table, the plan's section on verification
     - passes
   * - RR-2
     - The picture of the filled copy shows little but fill.
     - low
     - ``make picture`` also draws the layout with the fill hidden, with the placement density, the SRAMs and the clock gates. Every release records both.
     - the pictures of the release run in ``runs/``
     - passes
   * - RR-3
     - The seam check covered three clips, about 1,000 of the 3,177 um of the seam, and set aside markers within 1 um of a clip's cut edge, which would hide a real fault there.
     - medium
     - Eight clips whose cores tile the whole seam overlap by at least 20 um. A marker counts in each clip whose core it reaches, and none along the seam is set aside.
     - check-seam, check-seam-bad (also a fault at a cut edge, caught by the neighbouring clip), run s1
     - passes
   * - RR-4
     - The reset's recovery path ran through a chain of 33 buffers that slew repair built, with about 0.25 ns to spare at the slow corner.
     - medium
     - The detailed placement stage builds the reset tree from the synchronizer as a planned tree, eight levels to every register, and holds it against repair.
     - sign-off slack (recovery and removal in both modes at every corner), the record of run r24
     - passes
   * - RR-5
     - The ECO removed whole every fill shape that touched a keep-out, which left Metal2 at 36.2%, 1.2 points over its minimum.
     - medium
     - Fill is trimmed to the keep-outs and edge bands, keeping each piece that meets the layer's fill size and spacing.
     - check-fill-keepout, stripe-fill-density with every layer's density in the record
     - passes
   * - PW-1
     - Power had no breakdown by unit and kind to judge a change by.
     - medium
     - ``make power-report`` reads sign-off's instance table and activity and gives power by kind, unit and register group, with the registers clocked while idle. It fails on a missing or unparsed table.
     - power-report, power-report-bad, the tables of ``runs/r15_power.rst``
     - passes
   * - PW-2
     - 202.7 mW on the workload against a goal of 170 mW, most of it in registers clocked every cycle whose data seldom changes.
     - high
     - Clock gates on the load conditions of the MAC shadows, the requantization stages and parameter sets, the pooling registers, the ingress skid entries and the layer configuration, 20 more than release 1.1.
     - sign-off power, power-report, the benches and mutants of both levels
     - passes
   * - PW-3
     - The clock tree took 39.8 mW, and gating moves its loads.
     - medium
     - The tree is rebuilt with the gates in. Leaves of ``sg13g2_buf_2`` were tried again (run t1) and rejected on the figures in the record.
     - check-clock, check-fill-timing, sign-off power (run t1 against run r24)
     - passes
   * - PW-4
     - Idle units could toggle their logic, and an SRAM could be selected for data that is not used.
     - low
     - The stage enables keep the data into requantization and pooling steady while idle, and the MAC array's groups were gated already. Each SRAM is selected only on a read or write whose word is used.
     - the activity of sign-off's power run (SRAM enable duty in the record)
     - passes

Review of release 1.2
---------------------

Release 1.2 (commit 3bd1978) was reviewed with its records, and the plan of release 1.3 (spare cells and a metal-only change flow, proven on a drill change) was reviewed before its layout work. Each fault below came with its failing case. The rows EC-1 to EC-5 are faults that the drill runs and the release run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-21
     - The first drill, a flag on clipping, read nets inside the requantizer that have no names after synthesis. Rebuilt from the product and shift registers, its clip test came to about 2,450 gates with 1,105 MUX2, against about 21 gates and 2 MUX2 a cluster. The result register cannot stand in, because an exact 127 is not clipped and ReLU turns a clipped -128 into 0. A waiting ``PASS_DONE`` beat also needs its own status bits, or the next pass clears the flags before the beat leaves.
     - high
     - The drill is a top-code flag read from the result registers, and ``make eco-cones`` counts the change by type and depth from registers with release names before any spare is bound. The status bits are the release's own status register bits 19:16, which release 1.2 keeps as registers that hold zero, so the drill takes spare flip-flops only for the flags and, since run e6, for the two test registers of its pipeline stage. The count fixed the mix at three inverters, NAND2 and NOR2 and two NAND4 a cluster.
     - ``build/eco/cones.rpt`` (figures in ``runs/r19_drill.rst``), the limit case ``top_held``
     - passes
   * - DR-22
     - The router also moves neighbouring nets and clock trunks on a routed block. A moved net can land on kept fill, joining two nets or breaking the fill spacing, and a moved clock trunk changes insertion delay and skew while the frozen check's clock tree item still passes. Hold is +0.046 ns at the fast corner, and no cell may be added to repair it.
     - high
     - Every untouched net, the clock nets included, is held as special wiring in a scratch layout, and only the changed nets are routed and spliced in. Fill closer than 0.42 um to the new wiring is taken out, and density is checked again. The freeze check compares every clock net's connections and wiring with the release.
     - ``eco-check`` (freeze and router rules), ``eco-layers``, ``eco-density``, DRC and LVS of cpe_stripe_eco, ``eco-timing-checks``
     - freeze, router rules, layers, density, DRC, LVS, the clock check and the fill timing pass (run e6)
   * - DR-23
     - A status bit runs from the sequencer to the egress, 0.3 to 0.39 pF of wire at the slow corner, over what an x1 spare allows, and a net that long breaks antenna rules, whose usual repair adds a diode.
     - medium
     - A new net that reaches more than 800 um gets a spare buffer every 600 um, an x1 spare whose net reaches past 100 um drives it through a spare buffer, and a released net whose new loads lie over 300 um away reaches them through a buffer beside its driver. Antennas are cured by layer jumps alone, and the freeze check stops the stage on any added instance.
     - sign-off's electrical and antenna checks of cpe_stripe_eco, ``eco-check``
     - passes
   * - DR-24
     - After any later edit of a flow input, a tool or the kit, the rebuilt base differs from what was shipped, and the frozen check still passes because it compares the change with that same rebuild.
     - medium
     - ``runs/release_digests.txt`` gives the released DEF's and GDS's digests, ``make eco-digest`` compares the rebuild with them before the change and stops on a difference, and the frozen check starts from the released DEF.
     - ``eco-digest``, ``eco-digest-bad`` (one Metal3 wire moved by 5 nm)
     - passes
   * - DR-25
     - With the limits of cpe_stripe, a run list of new cases alone prints no ``row_cycles`` figure and measures power on a short case, and the locked cases fail on the changed RTL wherever a value reaches 127.
     - medium
     - cpe_stripe_eco runs cpe_stripe's whole run list on cases regenerated with the model's flag option, the workload included, beside the limit cases ``top_last_channel``, ``top_unused_lane``, ``top_layer3``, ``top_cleared`` and ``top_held``. The sign-off design check allows twelve runs, so two of cpe_stripe's case lists share one run.
     - bench, coverage and mutants of cpe_stripe_eco
     - passes; every run fails on the release RTL
   * - MU-1
     - The testbench notes said that the pair's six survivors of ``--seed 2``, and others, change no output for any input, which rested on reasoning alone.
     - medium
     - ``make mutant-proofs`` compares each mutated unit with the original from reset at its outputs, with SBY. Eight survivors are proven. The others rest on reasoning, each with the bounded depth or the time that the proof reached, and none was shown observable.
     - ``make mutant-proofs``, ``make mutant-proofs-bad``, the survivor tables of ``tb/README.rst``
     - passes
   * - SP-1
     - Release 1.2 had no spare cells, so a late functional fix needed new base layers.
     - high
     - 151 spare clusters of 26 cells on a 200 um grid and a 150 um grid over the sequencer, ingress, requantization and egress, 1.14% of the core. Spare gates are dont_touch with inputs tied and outputs open. Spare flip-flops are on the tree and on the chains, which stay equal within one.
     - ``check-spares``, ``check-spares-bad``, ``check-utilization``, ``check-scan``, sign-off of cpe_stripe
     - passes
   * - EC-1
     - The first drill route stopped with no way into 14 spare outputs, because the router gives an unconnected pin no access and had run other wires right over them.
     - high
     - Metal2 is blocked over each spare output's Metal1 shape farthest from the cell's inputs while the block is routed, and the blockages are left out of the written layout.
     - the drill's route, ``eco-check``
     - passes
   * - EC-2
     - The drill's top-code cone is 15 levels deep from the result registers, whose 64 bits lie along 1.1 mm of the requantizer, and each level runs through an x1 spare in clusters 150 um apart.
     - high
     - The drill's RTL tests column 0 and later columns apart, the binding follows the data flow and moves cells along the estimated worst path, and spare buffers drive every net past 100 um. Five bindings of that cone missed by 2.44 ns or more (runs e1 to e5). The pool now registers its two tests in spare flip-flops and takes the layer a cycle later, which splits the cone; an assertion where ``PASS_DONE`` loads shows that no top code is still on its way, and it failed on a copy whose test register holds its value.
     - sign-off's slack of cpe_stripe_eco, ``eco-timing-checks``, the bench's assertion ``top_code_settled``
     - passes: +0.333 ns at sign-off, +0.114 ns with the fill (run e6)
   * - EC-3
     - Sign-off's equivalence pairs registers by name, so the spare flip-flops that hold the drill's flags had no partner and the four status bits that read them failed. Its frozen check holds every wire of the listed layers, so the change's own nets failed it too.
     - medium
     - A new register's output net takes the register's name. The change flow writes the nets that it rewires, and the fill, as the frozen check's exceptions, after its own check has found no other net changed.
     - sign-off's equiv and frozen checks of cpe_stripe_eco
     - pass
   * - EC-4
     - The frozen check fails on an exception that matches no change. With the register stage, the binding renamed six spare output nets after their registers, and one of them kept every wire, its new wiring joining it by a via alone, so its old name changed nothing.
     - medium
     - The change flow lists a renamed net only where its wires lost a shape or a new wire on the same layer touches one and reaches beyond it.
     - sign-off's frozen check of cpe_stripe_eco (run e6)
     - passes
   * - EC-5
     - The release run's record runs left out the goals check, so the drill level's first record had no ``die_aspect`` and its release sign-off failed on the record alone (run e7). The rebuilt drill also wrote 20 tie nets' pins in an order that the hash seed set, so two builds of one commit differed.
     - medium
     - The record runs include the goals check, ``make signoff-eco`` signs off the drill level alone, and the binding writes every changed net's pins in a fixed order.
     - the drill level's release sign-off, run e8; two bindings under different hash seeds give the same file
     - passes (run e8)
   * - PW-5
     - The power report counted 276,563 cells of other logic against 143,961 placed cells, because the filler cells were among them. It left 70.0 mW (46%) in ``others`` with no unit, because only registers, clock gates and SRAMs keep their unit's name through synthesis.
     - medium
     - The report reads the layout netlist. Cells without an output get a row of their own, and each logic cell goes to the unit that its name or its register cones give, or else to a shared row. The clock tree and the clock gates keep their own rows, and 19.0% of the power stays without a unit.
     - power-report and power-report-bad (ten new damaged inputs), power-report-units and its bad copy, run a1
     - passes

Review of release 1.4
---------------------

The plan of release 1.4, the four-lane derivative cpe_stripe_l4 and its pair cpe_pair_l4, was reviewed against the requirements, the kit's SRAM views and the released RTL, model, benches, flow and limits before any RTL edit. Rows DR-26 to DR-30 are its findings. Rows D4-1 to D4-5 give the run or test that answers each part of the release's work. The derivative's runs are recorded in ``runs/r21_derivative.rst`` and ``runs/r22_pair_l4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-26
     - Two 512x32 SRAMs would hold 1024 four-lane words in a narrower die, but the kit's slow view gives 6.38 to 6.52 ns from clock to read data, against a period of 6.45 ns with 0.2 ns of uncertainty and a scan flip-flop's setup.
     - high
     - The derivative keeps the two 256x64 SRAMs (5.15 to 5.29 ns) and stores two four-lane words in each half row. The read side takes a 10-bit word address and selects the half after the read register.
     - setup slack of the 128 weight read registers at the slow corner on sign-off's parasitics of run d1, with 5% OCV
     - passes: +0.41 ns (worst of the block +0.27 ns)
   * - DR-27
     - ``LANES`` was a package constant that no design file could set, the RTL was locked, and the model read ``LANES`` from the package text. An edit that changes no logic could still rename cells, and the rebuilt 8-lane layout would then miss the release digests, which stops the drill.
     - high
     - The build options ``CPE_LANES`` and ``CPE_L4_NAMES`` (``rtl/cpe_config.svh``, the module declarations) select the lanes and the names, with defaults of release 1.3. The model and the generator take ``--lanes``. After every RTL edit the 8-lane netlist was compared with release 1.3's and found byte for byte equal, and the rebuilt layout and drill match their digests.
     - netlist comparison after each RTL commit, ``make eco-digest`` on run r32, the drill rebuild e9
     - passes: no fallback taken
   * - DR-28
     - At four lanes a layer of Cout 8 got ``(Cout + 7) >> 3 = 1`` group of 8 lanes, and parameter and write-back addresses stepped by 8, so channels 4 to 7 were wrong with no status beat.
     - high
     - Every count of groups and lanes, the group and lane-count fields and the tap-word width derive from ``LANES`` in ``cpe_pkg``.
     - the four-lane run list (``tests/cases/l4``) with ``l4_cout8`` (two groups), ``l4_cout64`` (16 groups), ``l4_cin7_cout64``, ``l4_fused4_groups`` and ``l4_pair_groups``, bit-exact against the model at both derivative levels
     - passes
   * - DR-29
     - A ``WEIGHTS`` beat carried two 64-bit words with an 8-bit row, so 512 words were the most that could be written, and the limits case needs 1,008 four-lane words.
     - high
     - At four lanes a beat carries words ``4k`` to ``4k + 3`` and writes row ``k`` of both SRAMs whole. The capacity rule reads 1024 words. No layer can use exactly 1024 or 1025 words, because every layer takes a multiple of 9, so the limit cases are the nearest on either side.
     - ``words1017`` (accepted, bit-exact) and ``words1026`` (rejected with a status beat, engine idle), the model's self-test of the packing and read addressing
     - passes
   * - DR-30
     - Both benches instantiated cpe_stripe and cpe_pair by name, so the derivative's benches would not elaborate under its own names, and one name for two macros would clash in a chip library.
     - high
     - The benches take the module under test from ``CPE_STRIPE_TOP`` and ``CPE_PAIR_TOP``, whose defaults are the release's names, and change in nothing else. Each bench gains four lines and one changed line, the instance of ``dut``. The derivative's cases live in ``tests/cases/l4``, and the locked workload of cpe_stripe is unchanged.
     - bench and gate simulation of all four levels in sign-off, the lock check
     - passes
   * - D4-1
     - One RTL for both macros, with the 8-lane build unmoved.
     - high
     - As DR-27 and DR-28. The RTL of the derivative is frozen at commit d90ac20, its outline at 1372.8 x 2745.6 um (commit 1a5d6c3).
     - netlist comparison, runs r32 and e9, lint at both widths
     - passes
   * - D4-2
     - Function of the derivative: the whole run list at four lanes, limit cases, coverage and mutants, the halo hop.
     - high
     - Cases regenerated by the model at ``--lanes 4``. Survivors get cases (seven were caught by new cases or run settings) or proofs.
     - sign-off bench, coverage and mutants of both derivative levels with the default draw and ``--seed 2``, ``make formal`` at both widths
     - passes, but the pair's ``--seed 2`` draw, 24 of 30 as in release 1.3 (``tb/README.rst``)
   * - D4-3
     - Layout of cpe_stripe_l4 at every target of cpe_stripe.
     - high
     - The same flow scripts with the level's settings (``flow/cpe_stripe_l4.tcl``): repair growth 13.5%, placement density 0.66, the clock stage's SRAM and branch rule, spare reach 130 um.
     - runs l1 to l4, sign-off runs d1 and d2, the project's checks on the derivative
     - passes: run d2 gives SIGNOFF PASS without the release bars, and run d3 with them in the release run of release 1.4
   * - D4-4
     - cpe_pair_l4: abutment, DRC of the filled pair, the seam, halo timing through the models and flat, port budgets, grid drop.
     - high
     - The pair's scripts read the block's name and size from its views.
     - check-pair, check-seam, check-halo, ``make pair-flat-timing``, sign-off of cpe_pair_l4 (run q2, ``runs/r22_pair_l4.rst``)
     - passes: 29 of 29 pins, drop 0.264%, SIGNOFF PASS without the release bars (q2) and with them (q3)
   * - D4-5
     - ``make signoff`` and CI cover all five levels, every project check with its bad input on both macros, and the kit's extra DRC rules once on the drill and the derivative.
     - medium
     - At release 1.4, ``make signoff`` runs cpe_stripe, cpe_pair, cpe_stripe_eco, cpe_stripe_l4 and cpe_pair_l4, and ``make ci`` runs the derivative's bench, mutants and layout checks as cpe_stripe's. After the mended RTL, the drill builds at that commit only.
     - sign-off's DRC with the extra rules of the drill (run e9) and of run l4 (run d1); CI
     - passes: extra rules clean on both; the release run of release 1.4 gives SIGNOFF PASS at all five levels (``runs/r23_release14.rst``)

Rate of fused passes
--------------------

The schedule and ring depths of DR3-7 were measured on passes of two to four layers at both lane counts, on one copy and on a chain of four copies, before their review. The rows below are the faults that the measurement showed in the first form of the change, the turn order with a fifth ring row up to 8 channels. Each was fixed in the plan and the RTL. The changed plan was then reviewed on its own (halo transmit stage, turn order, write-back presence and ring depths), and FR-5 is that review's one finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FR-1
     - A unit of one channel that followed a longer unit took 23 cycles of array time, 7 cycles of waiting for the drain and then its whole period of 16. ``Cin0`` 1 to 8 and then 8 to ``LANES`` ran at 95 cycles an output row against 88 at 8 lanes, and 111 against 104 at 4.
     - medium
     - A unit of two or more channels starts at the last tap of a unit of one channel (*Specification of cpe_stripe*, Throughput).
     - fused_rate
     - passes
   * - FR-2
     - A chosen unit of one channel was replaced during its wait of 7 cycles by a layer ahead of it in the turn, and then waited again after that layer's unit. ``Cin0`` 2 to 3, 3 to 1 and 1 to 8 pooled ran at 125.5 cycles an output row against 122.
     - low
     - The selection keeps the choice of a unit of one channel while it waits.
     - fused_rate
     - passes
   * - FR-3
     - A layer that feeds a pooled layer ran one row ahead of it after some units and three rows after others, and the pooled unit then waited for the write-back of the row issued just before it. ``Cin0`` 1 to 2 and then 2 to ``LANES`` pooled ran at 69 cycles an output row against 68, and ``Cin0`` 1 to 3 pooled and 3 to 5 pooled at 120 against 118.
     - low
     - A layer that feeds a pooled layer keeps its turn after an even row.
     - fused_rate
     - passes
   * - FR-4
     - On a chain the freed slot returns to the layer before as the east neighbour's credit, 3 cycles later than in one copy, so with rings of 4 rows that layer cannot run its next row straight after the consumer's unit. With the fifth row only up to 8 channels, two unpooled layers with a consumer of 9 to 12 channels after a producer of 1 or 2 ran up to 2% slower on a chain of four copies at 8 lanes (``Cin0`` 1 to 12 and then 12 to 8: 142.5 cycles an output row against 140). With the fifth row up to 15 channels, a consumer of 16 channels after a producer of 2 at 8 lanes still ran at 182.0 cycles against 180 on both copies of a pair, and 2 to 16 to 16 at 326.0 against 324.
     - medium
     - The fifth row is given up to 15 channels, and a written-back row counts as present at the first word of its last group (earlier since FR-6), which an RTL assertion in the row buffer guards. A later layer of 16 channels or more frees each row at the read of its last but one channel, 9 cycles before the last read, so that the credit reaches the producer in time (*Specification of cpe_stripe*, Ring depths). The pair then gives 180.0 and 324.0 on both copies at 8 lanes, and 216.0 and 648.0 at 4 lanes.
     - ``pair_rate`` in the pair bench's ``chain_fused4`` run at both lane counts, the halo link proofs with the late read (``window``, ``addresses``, ``window_bad``), the assertions in the sequencer and the halo receiver, and the release run of commit 305a08a
     - passes
   * - FR-5
     - The specification gave, as the reason to stop the fifth row at 15 channels, a bank holding a pooled ring of 32 channels and a ring of 16 (192 + 64 words). Such a pass is rejected with rings of 4 as well, because the halo store then also holds the layer between them and passes 256 words.
     - low
     - The reason is the halo store rule, with a pass that fits with rings of 4 and would not with a fifth row at 16 channels (241 against 257 words).
     - none, a fault of the text
     - fixed

Layout of the mended RTL
------------------------

The mended RTL was laid out again with the frozen outlines. The row below is the fault that its first layout showed, with the change of the flow that answers it. The change sizes cells of the reset tree and leaves the RTL, the clock tree and the constraints as they were.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ML-1
     - Run r34 of cpe_stripe came out at 68.10% utilization with the spare cells, over the limit of 68%. The capture slot and the sequencer's mend add about 0.3% of the core, and four synthesis draws and taking the synthesis buffers out before placement (68.07%) did not make it up. Of the 2,890 leaves of the reset tree, 2,875 were ``sg13g2_buf_4`` for loads of 0.045 to 0.06 pF.
     - medium
     - A reset tree buffer takes ``sg13g2_buf_2`` up to 0.06 pF, at a slew of about 0.2 ns at the slow corner. cpe_stripe ends at 67.51% (66.38% without the spare cells) and cpe_stripe_l4 at 66.95%. The worst recovery behind the synchronizer stays at +3.05 ns at the slow corner, and removal rises to +0.81 ns at the fast corner.
     - check-utilization, sign-off slack (recovery and removal), sign-off runs r35 and d4, and the release run of commit 51ead2c (runs r36 and d5)
     - passes

Early free of a wide ring row
-----------------------------

The change that answers FR-4 alters the freeing rule of the interface, so the requirements, the plan and the interface as changed were reviewed on their own. The review worked the write-back in one copy and the halo words of a neighbour against the 9 cycles of the early free, for pooled and unpooled consumers, consumers of several groups, layers that both feed and consume, and both lane counts, and found them safe. It also found the credits granted in a pass, the credits held at its end and the halo store rule unchanged. The rows below are the faults that it showed in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - EF-1
     - The specification's Row buffers still said that a slot is freed only after the last read of channel ``Cin_l - 1``, and its Halo store gave a reason for the absence of read and write conflicts that does not cover the 9 cycles in which the last channel is still unread. An assertion written from these sections, on ``Cin0`` 2, 2 to 16 and 16 to 8, fails on every row.
     - medium
     - Row buffers and Halo store state the exception with its reason.
     - none, a fault of the text
     - fixed
   * - EF-2
     - The interface's section Four-lane derivative said that row ``r`` is freed once group ``G_l - 1`` has read the row's last channel. That section overrides the rest where it differs, so for cpe_stripe_l4 with a layer of 16 channels the interface gave two rules, and a bench of the derivative could take the early credit on ``west_credit[1]`` as an error.
     - medium
     - The section refers to the rule of Halo link, read by group ``G_l - 1``, without restating it.
     - none, a fault of the text
     - fixed
   * - EF-3
     - The interface's Four-lane derivative and the specification's rate of the derivative still referred to an exception of the Throughput section that the change removes.
     - low
     - Both references are removed.
     - none, a fault of the text
     - fixed
   * - EF-4
     - The specification said that a write-back into the freed slot comes from a unit issued after the consumer's last tap. A unit that follows directly is issued at cycle ``9 x Cin``, 6 cycles before that tap, so an assertion written that way fails on every such unit. The freed slot reaches the selection 12 cycles before the consumer's unit ends for such a layer, not 3.
     - low
     - The specification says after the consumer's last read, which the sequencer's assertion checks, and gives the 12 cycles.
     - the sequencer's assertion in every bench run
     - fixed

Rate behind a one-channel layer and of pooled producers
--------------------------------------------------------

Two shortfalls of the stated rate remained after FR-4. Both were measured with the bench's rate judgment on passes of H 48 in one copy and H 96 in the middle of a chain, then fixed in the plan and the RTL (commit e59696b). The changed plan was then reviewed on its own. The review worked the earlier count of written-back rows cycle by cycle against the RTL for units of several groups, pooled and unpooled producers and consumers, widths of 16, 8 and 4 columns, both lane counts, consumers of 1 to 32 channels and a last-layer unit in between, and found no read before a write in any of them, with a monitor of its own on every bench run and on cases of its own. Rows RV-1 to RV-11 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FR-6
     - In one copy, a pass of three layers behind an unpooled layer 0 of one channel missed the rate at both lane counts. ``Cin0`` 1, then 4, 3 pooled and ``LANES`` pooled took 264 cycles an output row against 262, and ``Cin0`` 1, then 7, 12 and ``LANES`` pooled 500.7 against 500 at 8 lanes and 660 against 658 at 4. Layer 2 could start only ``9 x Cin_1 + 34`` cycles after layer 1's row, and the two units of layer 0 between them covered ``9 x Cin_1 + 32``.
     - medium
     - A row of a layer that drains 16 columns counts as present when column 7 of its last group is drained, 10 cycles earlier than before, so the consumer's latency is ``9 x Cin_p + 24`` (*Specification of cpe_stripe*, Row buffers and Ring depths).
     - ``fused3_rate`` in the rate runs of both stripe levels, the row buffer's assertions in every bench run
     - passes
   * - FR-7
     - On a chain, a pooled producer of one group and one or two channels missed the rate with a consumer of 3 to 8 channels at 8 lanes and of 3 or 4 at 4 lanes. ``Cin0`` 2, then 4 pooled and 8 took 73 cycles an output row against 72 at 8 lanes and 109 against 108 at 4, on both copies of a pair. The producer's unit follows the consumer's unit that frees its slot, and the neighbour's credit for that slot came too late with rings of 4 rows. The specification said that such consumers meet the rate with rings of 4 rows.
     - medium
     - An unpooled layer after the first with up to 15 input channels has 5 rows whether or not the layer before it pools. A pass at the halo store limit such as ``Cin0`` 32 pooled to 8, pooled to 4 and then 4 to 8 now takes 260 words and is rejected.
     - ``chain_rate`` in the rate run of both pair levels, the limits case
     - passes
   * - RV-1
     - The row buffer's assertion sees only full write-back buffers, so a read of a word of a row counted present before its last column arrived was not flagged. With the count moved to column 2, ``fused_rate`` gave 40 wrong egress beats and no assertion fired.
     - medium
     - A second assertion fails on a read of a word of the group-row whose columns still enter a buffer (commit c02a4b0). With the count at column 2 it stops ``fused_rate`` at its first such read.
     - the row buffer's assertions in every bench run
     - passes
   * - RV-2
     - No committed case checked the new ring rule at the ports. With the rule of release 1.6 put back into the RTL, every limits pass gave the same verdict, and the bench checked only that outstanding credits do not exceed the ring.
     - medium
     - The limits case holds ``Cin0`` 32 pooled to 8, pooled to 4 and then 4 to 8, which must be rejected, and the bench checks the credits that a copy grants on each line at the start of a pass against ``min(R_l, H_l)``.
     - limits, the bench's credit check
     - passes
   * - RV-3
     - The halo link harness, and the harnesses and rules of the mutant proofs, kept the old ring rule, and two harnesses lacked the sequencer's new ports.
     - medium
     - The harnesses follow the new rule and connect the new ports, and the proofs are run again.
     - ``make formal``, ``make mutant-proofs``
     - passes: ``make formal`` at commit 33e9792, and all 16 mutant proofs at commit 61de925, where the sequencer's halo rules, undecided by pdr on the new RTL, are proven by induction with invariants of the sequencer (``formal/README.rst``)
   * - RV-4
     - Row buffers said that the words of earlier groups are written at the count. With layer 0 of 16 channels before a layer of 8 at 8 lanes, up to 3 words of group 0 were still waiting at the count, and were written within 5 cycles after it, before the first read 12 cycles after it.
     - low
     - Row buffers gives the drain of a write-back buffer within 12 cycles, which writes those words before the read.
     - none, a fault of the text
     - fixed
   * - RV-5
     - Ring depths said that a row of a narrower producer counts as present at most ``9 x Cin_p + 23`` cycles after its last group starts. A layer 2 in a pass of four layers behind a layer 0 of 16 columns on the same bank counted at ``9 x Cin_p + 27``, because its write-back waited for the buffer before it.
     - low
     - Ring depths gives up to ``9 x Cin_p + 27``, and a latency of up to ``9 x Cin_p + 31``. The cover of three-layer passes concerns a layer 1 of 16 columns and is unchanged.
     - none, a fault of the text
     - fixed
   * - RV-6
     - The spare cycles of two-layer passes were given with the latency of a narrower producer, although layer 0 always drains 16 columns.
     - low
     - 52 against 42 and 50 against 40, 10 cycles to spare.
     - none, a fault of the text
     - fixed
   * - RV-7
     - The specification and the row buffer's comment spoke of a row of 16 columns, while the RTL tests the producer's width, so the 8-column row of a pooled layer of 16 columns is counted early too.
     - low
     - The text and the comments name a layer that drains 16 columns.
     - none, a fault of the text
     - fixed
   * - RV-8
     - The fix texts of DR3-7 and FR-4, and the package comment on ``DEEP_RING_CIN``, still gave the old count or the old condition of the fifth row.
     - low
     - Both rows and the comment give the new rule.
     - none, a fault of the text
     - fixed
   * - RV-9
     - The model's ``ring_rows`` kept an argument that the new rule no longer reads.
     - low
     - The argument is removed.
     - ``gen_cases.py --check``
     - passes
   * - RV-10
     - The change rejects some passes that release 1.6 accepts and grants one more credit at the start of a pass on the line of an unpooled layer of up to 15 channels after a pooled one, and no change list said so.
     - low
     - The README's changes of the release and the integration notes state both.
     - none, a fault of the text
     - fixed
   * - RV-11
     - Ring depths stated the fifth row's channel limit three times.
     - low
     - It is stated once, in the table.
     - none, a fault of the text
     - fixed
