Integration of cpe_stripe
=========================

The NPU top places four copies of cpe_stripe in one row, abutted from west to east, all in orientation R0. Each copy computes its own 16-column stripe of the image and passes the last two columns of every layer's input rows east over the halo link. Every east halo pin lies at the height, layer (Metal3) and width of its west partner, so the link between two copies is made by abutment, with no routing and no buffer. You route over the copies only on TopMetal2.

The port behaviour is specified in *Interface of cpe_stripe* and the design in *Specification of cpe_stripe*. The rules below are the ones that you must keep in the top, because no copy can check them alone. cpe_pair, two abutted copies, checks them for one pair of the row.

The layout figures come from run r19 (commit 90977cb and later, RTL frozen at 87fd1f2), its hand-off views and the project's checks on them. Power, IR drop, DRC and LVS come from the release run of commit e375c30, run r20 of cpe_stripe and run p4 of cpe_pair, which rebuilt the same layout from a clean checkout.

Pins
----

.. include:: integration_pins.rst

The abstract closes Metal1 to Metal5 over the whole outline. Each signal pin is cut out of the obstruction on its own layer, with a ring of that layer's minimum spacing around it, while the via layers above and below the pin stay closed. Route to a pin in its own layer and straight from outside the copy, never from above or beside it. The halo pins between two copies need no route, because abutment joins them. TopMetal1 carries only the supply straps (section Power) and has no obstruction.

Clock
-----

Each copy has one ``core_clk`` pin at the centre of its north edge, which carries 155 MHz in functional mode and 25 MHz in scan shift. Feed the four pins of the row from a balanced tree. cpe_pair does this with one buffer that drives both pins over two wires of the same length.

Insertion delay
~~~~~~~~~~~~~~~

Balance your tree against the mean register arrival of each copy, counted from its ``core_clk`` pin. Each timing view records it in ``cpe_stripe_latency_<corner>.tcl``, and the project's clock check gives the range around it. Figures of run r19 in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (latency file)
     - Register and SRAM clock pins (check-clock)
     - Insertion delay, latest clock pin with the late derate (check-clock, limit 3.0)
     - Skew (check-clock, limit 0.6)
   * - slow
     - 2.238
     - 2.050 to 2.431
     - 2.553
     - 0.381
   * - typical
     - 1.450
     - 1.398 to 1.664
     - 1.747
     - 0.265
   * - fast
     - 0.998
     - 0.998 to 1.219
     - 1.279
     - 0.221

The clock check reads the arrivals at the registers alone, without derates and without the SRAMs' clock pins, and gives means of 2.246, 1.502 and 1.070 ns. Use the latency files, which the constraints of cpe_pair read.

Port budgets
~~~~~~~~~~~~

Each copy meets its port budgets counted from the mean clock arrival at its own registers: 3.2 ns at the north edge, 2.9 ns at the south edge and 2.3 ns at the west and east edges, with an external delay of 0 ns for hold. The registers across each port (the DMA channel at the north edge, the egress consumer at the south edge and the neighbour copies at the west and east edges) get the rest of the period only if they are clocked at the same time as the copy's registers. Your tree must therefore clock them at the mean register arrival of the table above, counted from the time at which the clock reaches the copy's ``core_clk`` pin. A register clocked earlier or later takes the difference out of the port's slack. Neighbour copies meet this by themselves when their pins are balanced (section Skew between abutted copies).

Once the registers across the ports are in place, the timing views give the real paths to and from them, because every arc contains the copy's tree. Where you time a copy's ports against budgets instead, at a partition of the top or before the DMA and consumer are placed, the copies' registers lie inside the views, where your constraints cannot reach them. Time the ports then against a virtual clock whose source latency is the mean register arrival of the corner, and give the clock on the pins a name of its own, as ``constraints/pair_interface.sdc`` does (``core_clk`` and ``core_clk_pin``). For the slow corner in functional mode, with the port lists of that file::

    source build/views/cpe_stripe_latency_slow.tcl
    create_clock -name core_clk -period 6.45
    set latency [dict get $stripe_latency slow]
    set_clock_latency -source -late [expr {$feed + 1.05 * $latency}] [get_clocks core_clk]
    set_clock_latency -source -early [expr {$feed + 0.95 * $latency}] [get_clocks core_clk]
    set_input_delay -clock core_clk -max 3.2 $north_inputs

Here ``feed`` is the time at which your tree reaches the copies' ``core_clk`` pins after the point that you time from, and the factors apply the same 5% OCV to the neighbours' tree as to the copies' own. cpe_pair takes its feed, 0.24 to 0.26 ns from its port to the copies' pins at the slow corner, from the timer in the same way. Its sign-off through the views meets every port budget, and its flat timing keeps at least +1.14 ns of setup and +0.10 ns of hold at its ports at every corner (run r19).

Skew between abutted copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Halo words run from the east port registers of one copy to the west port registers of the next, and credits run back, both through the copies' own trees. Inside a copy the 58 port registers hang on a balanced branch of their own and arrive within 0.023 ns of each other at the slow corner, 0.016 ns at typical and 0.012 ns at fast, and within 0.031 ns of the mean of the other registers (check-clock, run r19), so both directions see nearly the same clock. Two checks time the 29 hops of cpe_pair, whose two pins are fed alike. check-halo times them through the timing views, and ``make pair-flat-timing`` times both routed copies flat. Worst slack over the hops in functional mode, run r19, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, check-halo
     - Hold, check-halo
     - Setup, flat
     - Hold, flat
   * - slow
     - 4.202
     - 1.284
     - 4.060
     - 1.141
   * - typical
     - 5.014
     - 0.768
     - 4.923
     - 0.676
   * - fast
     - 5.453
     - 0.493
     - 5.390
     - 0.429

The slacks include 5% OCV and the 50 ps hold uncertainty. Scan shift gives the same hold and more than 37 ns of setup.

The skew that you may add between the ``core_clk`` pins of two abutted copies is the worst hold slack of the hops, 0.429 ns (flat timing at the fast corner, halo words into the east copy). A later clock at the east copy takes it from the halo words, and a later clock at the west copy takes it from the credits, which hold with 0.446 ns. Setup leaves more than 4 ns, so hold alone bounds the skew. Only abutted copies exchange signals, so the bound applies to each pair of neighbours in the row.

Chain configuration
-------------------

Every copy is configured through its own ingress. The ``PASS`` header of each copy gives its neighbours as follows.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``west_present``
     - ``east_present``
     - Outer pins
   * - westmost
     - 0
     - 1
     - tie ``west_halo_data``, ``west_halo_tag`` and ``west_halo_valid`` to 0 and leave ``west_credit`` open
   * - the two middle copies
     - 1
     - 1
     - none
   * - eastmost
     - 1
     - 0
     - tie ``east_credit`` to 0 and leave ``east_halo_data``, ``east_halo_tag`` and ``east_halo_valid`` open

The westmost copy reads zero halo columns, and the eastmost copy sends no halo words and needs no credits.

Apart from these two bits, every copy of a chain must receive the same ``PASS`` header, and the same weights and parameters if the image is to be correct. The credits of each layer are counted in rows of that layer. A receiver grants exactly ``H_l`` credits in a pass, and only reset clears the sender's counter. If two neighbours ran different shapes, credits would be left in the sender's counter and spoil the next pass, or the receiver would wait for rows that never come. The capacity rules do not depend on the two bits, so copies that receive the same header accept or reject it together.

Streams
-------

Feed each copy's ingress and drain each copy's egress independently, so that no stream waits on another copy's stream. A copy that waits for a halo credit holds its ``s_axis_tready`` low, and the credit comes only when its east neighbour frees a row. That needs the neighbour's own input rows and, for the last layer, room in the neighbour's egress buffer. A DMA that held row 4 for the west copy until it had sent row 2 to the east copy would stop the whole chain, because the east copy frees its row 0 only after computing output row 2. A consumer that read the west copy's results before the east copy's can stop it in the same way.

Pixel beats that reach a copy with no active pass are accepted and discarded, so a DMA that keeps sending after a rejected ``PASS`` packet or after a reset is never held.

Reset
-----

Reset every copy of a connected chain together, and send configuration to a copy only after the resets of every copy have been released. In the NPU the four copies form one chain, so a reset of any copy is a reset of all four. Hold each ``rst_n`` low for at least 2 cycles of ``core_clk``. The releases need not fall in the same cycle, because a copy with no pass sends no credits and no halo words.

A reset of one copy loses the pass in the whole chain. A copy in reset clears its credit counters, stops sending halo words and stops granting credits, and credit pulses that reach it during reset are lost. Its west neighbour then waits for credits and its east neighbour for halo words, and each of them holds its own ingress, so the stall spreads along the chain. A copy in a pass accepts no configuration until the pass has drained, so only a reset frees it.

Resetting a copy with only its neighbours is not enough. Take copies 0 to 3 from west to east, all in a pass, and reset copy 1 with copies 0 and 2. Copy 3 is still in its pass and waits for halo words from copy 2, which has lost its pass, so copy 3 hangs until it is reset too. Had copy 3 been idle, it could have started its next pass while copy 2 was still in reset, and the credits that it granted to copy 2 at the start would have been lost, so the next pass would hang instead.

Configuration waits for every release for the same reason. A copy starts granting credits to its west neighbour as soon as its ``PASS`` packet is accepted, and a neighbour that is still in reset loses them.

Reset the DMA channel that feeds a copy and the consumer of its egress with the copy. The reset is asserted asynchronously, so ``s_axis_tready`` and ``m_axis_tvalid`` fall between clock edges, which a source or sink that is still running would see as a broken handshake. A beat in flight at the reset is lost.

After a reset the weight store and the parameter table of every copy are undefined and must be written again before the next ``PASS`` packet.

Scan
----

Every flip-flop of a copy is a scan flip-flop, and they form 8 chains of 2,870 flip-flops each, 22,960 in all. The project's scan check shifts a pattern through every chain of the routed netlist and gets it back after 2,870 cycles, with no inversion on any chain (check-scan, run r19). A load takes 2,870 cycles at 40 ns, 114.8 us.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Functional mode
     - Scan shift
   * - ``scan_in[7:0]``
     - north, input
     - ignored
     - chain ``i`` starts at ``scan_in[i]``
   * - ``scan_out[7:0]``
     - south, output
     - follows the last flip-flop of each chain, ignore it
     - chain ``i`` ends at ``scan_out[i]``
   * - ``scan_en``
     - north, input
     - 0
     - 1
   * - ``scan_mode``
     - north, input
     - 0
     - 1

Every flip-flop captures on the rising edge of ``core_clk``, so ``scan_in`` is sampled and ``scan_out`` changes on the rising edge. Both carry the budgets of their edge (3.2 ns north, 2.9 ns south) against the 40 ns shift clock.

``scan_en`` at 1 switches every flip-flop to its scan input and forces every clock gate open through its test enable, so the whole chain shifts at each rising edge. It reaches the flip-flops over its own buffer tree. ``scan_mode`` at 1 bypasses the reset synchronizer, so that the tester drives the reset of every register directly. Hold both pins at 0 in functional mode. The constraints time two modes, functional (both 0) and scan shift (both 1). A capture cycle, with ``scan_en`` at 0 and ``scan_mode`` at 1, is not timed as a mode of its own.

The chains are stitched by placement, after the first global placement, not in the order of the RTL. The flip-flops are sorted from west to east and cut into 8 vertical bands of equal count, chain 0 in the westmost band. Each band is walked from north to south in rows 40 um tall, alternating east and west from row to row. No chain ends on a synchronizer flip-flop. Take the order of each chain from the routed netlist (``cpe_stripe.v``).

In scan mode ``rst_n`` reaches the reset pin of every register through the bypass and the reset tree. The constraints time this path for 20 ns, half the shift period, and check no hold or removal, so the tester must change ``rst_n`` only between scan loads. In functional mode ``rst_n`` may change at any time.

Power
-----

The supply pins of a copy are vertical TopMetal1 straps over its full height. The VSS straps lie 37.8 um east of the VDD straps, and the outermost straps keep clear of the west and east edges, so two abutted copies stay DRC clean across their boundary.

.. include:: integration_supplies.rst

The chip's horizontal TopMetal2 straps cross these pins and are joined to them by vias, and sign-off of cpe_stripe takes the pins as its feed points. The static IR drop is shared between the levels, because their drops add. A copy may drop 2.5% of the typical 1.2 V (30 mV) and the TopMetal2 grid 0.5% (6 mV), 3% together. Both shares are taken from the typical supply, because sign-off's drop check runs at the typical corner.

The drop figures assume the TopMetal2 grid below, which cpe_pair builds over its two copies:

* straps 10 um wide, a ``VDD`` strap every 60 um with a ``VSS`` strap 30 um above each, so that neighbouring straps are 20 um apart,
* each strap running the whole width of a pair of copies and fed at both ends, at the west and east edges of the pair.

Feed the straps at least at the west and east edge of every pair. If the chip fed them only at the ends of the row of four copies, both the span and the current of each strap would double, and its drop would grow four times.

The pitch follows from the share of the grid. A strap fed at both ends, with its current drawn evenly along it, has its largest drop ``I x R / 8`` at the middle. Across a pair (3,178 um) a TopMetal2 strap 10 um wide (0.0145 ohm per square in the technology LEF) has ``R = 4.6`` ohm, so at 6 mV it may carry 10.4 mA. A copy draws about 166 mA on the workload (run r20), so straps every 80 um, 40 over a copy, would drop about 4.8 mV by this estimate. Sign-off's drop analysis, which also counts the vias down to the TopMetal1 pins and the uneven current of the copies, read 7.1 mV at 80 um (run p2), so the straps stand every 60 um.

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or assumption
     - Measured
     - Source
   * - power of one copy on the workload, typical corner
     - none
     - 199.6 mW, about 166 mA at 1.2 V
     - sign-off power, run r20
   * - power of cpe_pair on the workload, typical corner
     - none
     - 399.3 mW
     - sign-off power, run p4
   * - static drop inside cpe_stripe, fed at the TopMetal1 pins
     - 2.5% (30 mV)
     - 0.103% (1.23 mV) on ``VDD``, 0.093% (1.11 mV) on ``VSS``
     - sign-off ir, run r20
   * - static drop in the TopMetal2 grid of cpe_pair
     - 0.5% (6 mV)
     - 0.478% (5.73 mV) on ``VDD``, 0.477% (5.72 mV) on ``VSS``
     - sign-off ir, run p4

TopMetal2 lines wider than 5 um that run side by side for more than 50 um must be 5 um apart (the kit's rule TM2.bR). The project's spacing check of the pair's layout finds no fault over its 113 TopMetal2 lines wider than 5 um (check-topmetal2, run r19).

Metal fill
----------

cpe_stripe is delivered without fill in release 1.0, and its own layout does not meet the kit's density rules. Apart from Activ and GatPoly, every layer with a density rule stays below its minimum, and Metal2 to Metal5 cover only 10 to 15% of the area. The NPU top must therefore fill over the copies, on every layer listed below, and the fill must reach into the copies, because most 800 um windows lie wholly inside a copy. ``make pair-fill`` shows that this works on cpe_pair and writes ``build/pair/final_filled.gds``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's rule, whole die
     - Kit's rule, every 800 um window
     - cpe_pair without fill
     - cpe_pair filled
   * - Activ
     - 35 to 55% (AFil.g, AFil.g1)
     - 25 to 65% (AFil.g2, AFil.g3)
     - 33.49%
     - 36.10%
   * - GatPoly
     - at least 15% (GFil.g)
     -
     - 20.98%
     - 22.64%
   * - Metal1
     - 35 to 60% (M1.j, M1.k)
     - 25 to 75% (M1Fil.h, M1Fil.k)
     - 27.96%
     - 49.84%
   * - Metal2
     - 35 to 60% (M2.j, M2.k)
     - 25 to 75%
     - 11.69%
     - 46.58%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 13.66%
     - 49.38%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 14.35%
     - 50.38%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 9.78%
     - 41.79%
   * - TopMetal1
     - 25 to 70% (TM1.c, TM1.d)
     -
     - 11.93%
     - 34.98%
   * - TopMetal2
     - 25 to 70% (TM2.c, TM2.d)
     -
     - 33.62% (the pair's straps)
     - 35.29%

The figures are those of the kit's density deck (``run_drc.py --density_only``, ``make pair-fill-density``, run f1) on the whole die of cpe_pair, 3345.6 x 3348.12 um, which includes the margin of 84 um around the copies. Without fill the deck reports 12 rules broken, among them 253 windows of M1Fil.h to M5Fil.h. With fill it reports no violation. The fill rules of the kit's main deck (AFil, GFil, MFil, TM1Fil and TM2Fil) found no fault on the filled pair, while its full DRC, with the extra rules, and its LVS have not yet been run to the end on it. Within the outline of the copies alone Activ covers about 37%, so Activ fill is needed only in the top's own area.

Fill generation
~~~~~~~~~~~~~~~

TopMetal1 and TopMetal2 take the kit's generator (``sg13g2_filler_TopMetal``). It fills only inside a seal ring, so on a block without one you must give it a ring just outside the die. The kit's Metal generator, with its squares of 1 um and of 3.5 to 4 um, reached only 19 to 30% on Metal1 to Metal5, so those layers are filled with pieces of the free area on a 5 um grid, at most 4.58 um wide and 1 um at the least, 0.42 um apart and 0.42 um from any metal (rules MFil.a1, MFil.a2, MFil.b, MFil.c). Metal5 is filled on a gap of 1.5 um to keep it well below its 60% maximum. Activ and GatPoly take the kit's pattern (a 3.4 um Activ square crossed by a 5 x 1.4 um GatPoly bar, on a staggered 5 um grid), because the kit's generator needed more than 10 GB for the whole pair. Any generator can serve if it keeps the rules and keep-outs below.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Layers
     - Clearance
   * - each SRAM inside a copy, by its outline
     - Activ, GatPoly, Metal1 to Metal4
     - 1 um
   * - each pin of a copy (halo, port and ``VDD`` and ``VSS`` pins) and of the top
     - the pin's own layer
     - 2 um
   * - metal of the copies and the top
     - Metal1 to Metal5
     - 0.42 um (MFil.c)
   * - metal of the copies and the top
     - TopMetal1, TopMetal2
     - 3 um (TM1Fil.c, TM2Fil.c)
   * - Activ, GatPoly, Cont, pSD, nSD block and SalBlock
     - Activ and GatPoly fill
     - 1.1 um (AFil.c, GFil.d)
   * - edges of NWell
     - Activ and GatPoly fill
     - 1.1 um on either side (AFil.d, GFil.e)
   * - the die edge
     - all
     - 1 um, so that fill of two abutted dies keeps its spacing

Timing
~~~~~~

The timing views and the SPEF of cpe_stripe contain no fill. The fill inside a copy lies between the copy's own wires, 0.42 um from them at the closest, and adds coupling capacitance that the views do not hold. This capacitance has not been measured, because the flow's extraction reads the DEF and does not see fill that is added to the GDS alone. Extract the top with the fill in place before you take its timing, and compare the halo paths of cpe_pair against the flat timing of the unfilled pair.

The copies ship unfilled because the fill must be placed by the top in any case (most windows lie inside a copy, and the top's own area needs Activ), and a fill made inside the block would fix the top's fill pattern over 5 mm2 of each copy without a timing view that holds it. Whether the block should carry its own fill, extracted into its views, is open until the fill's capacitance has been measured.

Hand-off views
--------------

``make handoff`` builds the views from the routed and repaired layout and writes them to ``build/views/``. The views of run r19 are listed below with the check that covers each. The NPU top takes the layout, the abstract, the netlist, the three timing models and the latency files, and times the copies with the parasitics and constraints where it needs them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
     - Checked by
   * - layout
     - ``cpe_stripe.gds``
     - with the SRAMs merged in
     - sign-off drc (the kit's main deck) and lvs, clean (run r20)
   * - abstract
     - ``cpe_stripe.lef``
     - pins on Metal3, Metal4 and TopMetal1, obstructions on Metal1 to Metal5 with each signal pin cut out
     - check-pair, 29 of 29 halo pins meet their partners (run r19), and sign-off drc and lvs of cpe_pair on the views (run p4)
   * - timing models
     - ``cpe_stripe_slow.lib``, ``cpe_stripe_typ.lib``, ``cpe_stripe_fast.lib``
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C, functional mode, each arc with the copy's tree from the ``core_clk`` pin
     - check-liberty, every port within 2.9 ps slow, 2.2 ps typical and 1.6 ps fast of flat timing against 50 ps, and check-halo (run r19)
   * - mean register arrival
     - ``cpe_stripe_latency_slow.tcl``, ``cpe_stripe_latency_typ.tcl``, ``cpe_stripe_latency_fast.tcl``
     - 2.238, 1.450 and 0.998 ns, the copies' part of the source latency of the virtual clock (section Clock)
     - check-halo and ``make pair-flat-timing`` (run r19)
   * - netlist
     - ``cpe_stripe.v``
     - the routed netlist, SRAMs as instances
     - equivalence with the RTL (run r19 and sign-off equiv of run r20), and sign-off lvs (run r20)
   * - parasitics
     - ``cpe_stripe_slow.spef``, ``cpe_stripe_typ.spef``, ``cpe_stripe_fast.spef``
     - one extraction with the kit's rules, capacitance scaled by 1.12 at slow and 0.88 at fast as in sign-off, each timing model written from its own corner's file
     - check-liberty and ``make pair-flat-timing`` (run r19)
   * - constraints, functional mode
     - ``cpe_stripe.sdc``
     - written from ``constraints/func.sdc`` after the tree, each budget referred to the clock pin of a register at the mean arrival (``-reference_pin``)
     - sign-off sdc and slack on ``constraints/func.sdc`` (run r20)
   * - constraints, scan shift
     - ``cpe_stripe_shift.sdc``
     - written from ``constraints/shift.sdc`` after the tree in the same way: 40 ns on ``core_clk``, ``scan_en`` and ``scan_mode`` at 1, ``rst_n`` bounded by 20 ns
     - sign-off sdc and slack on ``constraints/shift.sdc`` (run r20)

Each timing model contains the copy's own tree in every arc, so between registers of the top and registers of a copy the models give the real path. The port budgets count from the copies' registers only through the virtual clock of section Clock, which is how cpe_pair and check-halo time them.

cpe_pair checks the abutted pair before hand-off. Every halo pin meets its partner without routing, and the hops meet setup and hold through the views and flat (section Clock). Its release sign-off (run p4, on the views of run r20) gives SIGNOFF PASS: DRC with the kit's density rules on the filled pair, LVS, the drop in its TopMetal2 grid and every port budget through the views.
