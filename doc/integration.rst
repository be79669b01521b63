Integration of cpe_stripe
=========================

The NPU top places four copies of cpe_stripe in one row, abutted from west to east, all in orientation R0. Each copy computes its own 16-column stripe of the image and passes the last two columns of every layer's input rows east over the halo link. Every east halo pin lies at the height, layer (Metal3) and width of its west partner, so the link between two copies is made by abutment, with no routing and no buffer. You route over the copies only on TopMetal2.

The port behaviour is specified in *Interface of cpe_stripe* and the design in *Specification of cpe_stripe*. The rules below are the ones that you must keep in the top, because no copy can check them alone. cpe_pair, two abutted copies, checks them for one pair of the row.

These notes are for release 1.7, which ships the copy filled. Its pins, views, clock and timing budgets are those of release 1.6, but two rules at the ports change with the ring depths (*Interface of cpe_stripe*, sections Configuration packets, Capacity rules and Halo link). Every unpooled layer after the first with 15 input channels or fewer now has a ring of 5 rows, also when the layer before it pools, where release 1.6 gave it 4 rows after a pooled layer. The fifth row takes ``Cin_l`` more words of the halo store, so some passes that release 1.6 accepts are now rejected. For example, ``Cin0`` 32 pooled to 8, pooled to 4 and then 4 to 8 needs 260 words of the halo store and gets a ``REJECTED`` beat with mask bit 4. At the start of a pass, a copy grants ``min(5, H_l)`` first credits on the ``west_credit`` line of such a layer instead of ``min(4, H_l)``. A neighbour or a driver built to the interface of release 1.7 must follow both rules. Release 1.7 also counts a written-back row of a layer that drains 16 columns as present for the next layer earlier, which changes no rule at the ports.

The layout is run r42 (RTL frozen at 9c69128), built from a clean checkout in the release run of release 1.7, commit 3a93417, which signed off cpe_stripe (run r43) and cpe_pair (run p15) and ran the project's checks on both, and the figures below come from that run unless another run is named.

Pins
----

.. include:: integration_pins.rst

The abstract closes Metal1 to Metal5 over the whole outline. Each signal pin is cut out of the obstruction on its own layer, with a ring of that layer's minimum spacing around it, while the via layers above and below the pin stay closed. Route to a pin in its own layer and straight from outside the copy, never from above or beside it. The halo pins between two copies need no route, because abutment joins them. TopMetal1 holds the supply straps (section Power) and the copy's fill. The abstract closes it from 1.36 um inside the edges, with each ``VDD`` and ``VSS`` strap cut out with a ring of 1.64 um, so you reach the straps from TopMetal2 through TopVia2 and nothing else of yours lands on the copy's TopMetal1.

Clock
-----

Each copy has one ``core_clk`` pin at the centre of its north edge, which carries 155 MHz in functional mode and 25 MHz in scan shift. Feed the four pins of the row from a balanced tree. cpe_pair does this with one buffer that drives both pins over two wires of the same length.

Insertion delay
~~~~~~~~~~~~~~~

Balance your tree against the mean register arrival of each copy, counted from its ``core_clk`` pin. Each timing view records it in ``cpe_stripe_latency_<corner>.tcl``, and the project's clock check gives the range around it. Figures of run r42 (release 1.7), on the filled layout at sign-off's RC corners, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (latency file)
     - Register and SRAM clock pins (check-clock)
     - Insertion delay, latest clock pin with the late derate (check-clock, limit 3.0)
     - Skew (check-clock, limit 0.6)
   * - slow
     - 2.275
     - 2.131 to 2.503
     - 2.628
     - 0.372
   * - typical
     - 1.473
     - 1.385 to 1.616
     - 1.696
     - 0.231
   * - fast
     - 1.010
     - 0.944 to 1.099
     - 1.154
     - 0.155

The clock check reads the arrivals at the registers alone, without derates and without the SRAMs' clock pins, and gives means of 2.341, 1.512 and 1.032 ns. Use the latency files, which the constraints of cpe_pair read.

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

Here ``feed`` is the time at which your tree reaches the copies' ``core_clk`` pins after the point that you time from, and the factors apply the same 5% OCV to the neighbours' tree as to the copies' own. cpe_pair takes its feed, 0.217 to 0.241 ns from its port to the copies' pins at the slow corner, from the timer in the same way, and its constraints stop with an error where the feed of a corner has not been timed. Its sign-off through the views meets every port budget.

Skew between abutted copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Halo words run from the east port registers of one copy to the west port registers of the next, and credits run back, both through the copies' own trees. Inside a copy the 58 port registers hang on a balanced branch of their own and arrive within 0.018 ns of each other at the slow corner, 0.013 ns at typical and 0.009 ns at fast (check-clock, run r42), so both directions see nearly the same clock. Two checks time the 29 hops of cpe_pair, whose two pins are fed alike. check-halo times them through the timing views, and ``make pair-flat-timing`` times both routed copies flat, each copy with its fill. Worst slack over the hops in functional mode, release 1.7 (run p15), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, check-halo
     - Hold, check-halo
     - Setup, flat
     - Hold, flat
   * - slow
     - 4.118
     - 1.290
     - 3.971
     - 1.142
   * - typical
     - 4.921
     - 0.776
     - 4.827
     - 0.680
   * - fast
     - 5.374
     - 0.501
     - 5.310
     - 0.435

The slacks include 5% OCV and the 50 ps hold uncertainty. Scan shift gives the same hold and more than 37 ns of setup.

The skew that you may add between the ``core_clk`` pins of two abutted copies is the worst hold slack of the hops, 0.435 ns (flat timing at the fast corner, halo words into the east copy). A later clock at the east copy takes it from the halo words, and a later clock at the west copy takes it from the credits, which hold with 0.447 ns. Setup leaves more than 3.9 ns, so hold alone bounds the skew. Only abutted copies exchange signals, so the bound applies to each pair of neighbours in the row.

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

Reset every copy of a connected chain together, and send configuration to a copy only after the resets of every copy have been released (every ``rst_n`` high; no further wait is needed). In the NPU the four copies form one chain, so a reset of any copy is a reset of all four. Hold each ``rst_n`` low for at least 2 cycles of ``core_clk``. The releases need not fall in the same cycle, because a copy with no pass sends no credits and no halo words.

A reset of one copy loses the pass in the whole chain. A copy in reset clears its credit counters, stops sending halo words and stops granting credits, and credit pulses that reach it during reset are lost. Its west neighbour then waits for credits and its east neighbour for halo words, and each of them holds its own ingress, so the stall spreads along the chain. A copy in a pass accepts no configuration until the pass has drained, so only a reset frees it.

Resetting a copy with only its neighbours is not enough. Take copies 0 to 3 from west to east, all in a pass, and reset copy 1 with copies 0 and 2. Copy 3 is still in its pass and waits for halo words from copy 2, which has lost its pass, so copy 3 hangs until it is reset too. Had copy 3 been idle, it could have started its next pass while copy 2 was still in reset, and the credits that it granted to copy 2 at the start would have been lost, so the next pass would hang instead.

Configuration waits for every release for the same reason. A copy starts granting credits to its west neighbour as soon as its ``PASS`` packet is accepted, and a neighbour that is still in reset loses them.

Reset the DMA channel that feeds a copy and the consumer of its egress with the copy. The reset is asserted asynchronously, so ``s_axis_tready`` and ``m_axis_tvalid`` fall between clock edges, which a source or sink that is still running would see as a broken handshake. A beat in flight at the reset is lost.

After a reset the weight store and the parameter table of every copy are undefined and must be written again before the next ``PASS`` packet.

Scan
----

Every flip-flop of a copy is a scan flip-flop, and they form 8 chains of 2,928 or 2,929 flip-flops, 23,429 in all, of which 306 are spare flip-flops (section Spare cells). The project's scan check shifts a pattern through every chain of the routed netlist and gets it back after the chain's length in cycles, with no inversion on any chain (check-scan, run r42). A load takes 2,929 cycles at 40 ns, 117.2 us.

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

Spare cells
-----------

From release 1.3 on, the base layers of every copy contain spare cells, so that a late fix can be made in the metal masks alone. They stand in 153 clusters of 26 cells each, 3,978 cells and 56,909 um2 in all, about 200 um apart over the whole copy and about 150 um apart over the sequencer, the ingress, the requantization and the egress, where control fixes land. Every placed cell of the copy lies within 140.1 um of a cluster's centre (check-spares, run r42). A cluster is 33.12 um wide and three rows tall, and holds the following cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - In a copy
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop)
     - 2
     - 306
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 3 each
     - 459 each
   * - ``sg13g2_a22oi_1``, ``sg13g2_nand4_1``
     - 2 each
     - 306 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nor3_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 153 each
   * - ``sg13g2_buf_4``
     - 2
     - 306
   * - ``sg13g2_buf_8``
     - 1
     - 153
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - 153 each

The hand-off list ``cpe_stripe_spares.csv`` gives every spare cell with its cluster, instance name, type, the south-west corner of the cell in um from the die's origin, and its orientation. The names follow ``spare_<row>_<col>_<type>_<n>``, where ``<row>`` and ``<col>`` give the cluster's south-west corner in 10 um steps north and east of the die's origin and ``<type>`` is the master without its ``sg13g2_`` prefix (``spare_148_48_nand2_1_2`` is the third NAND2 of the cluster at about x 480 um, y 1480 um). The cluster's tie nets are ``spare_<row>_<col>_low`` and ``spare_<row>_<col>_high``.

A free spare gate has every input on its cluster's tie-low net and no net on its output. A free spare flip-flop has ``D`` on the tie-low net and ``RESET_B`` on the tie-high net, so it never leaves reset and holds 0. Its ``CLK`` hangs on the copy's clock tree like every register and was balanced with them, its ``SCE`` is on ``scan_en``, and it stands on the scan chain of its band.

To make a metal-only change, you map the new logic onto the spare types alone and bind each new gate to a free spare of its type, taken by place from the list along the path from the gate's fan-in to its fan-out. Then you move the gate's inputs from the tie-low net to the new nets and connect its output. An x1 spare drives about 0.3 pF, so a new net longer than about 800 um gets a spare ``sg13g2_buf_4`` or ``sg13g2_buf_8`` of a cluster on its route. A flip-flop that a fix takes keeps its clock, its scan enable and its place in the chain, so neither the tree nor the chain lengths change, and its ``RESET_B`` moves to the reset net only if the new register needs a reset. Note that the test patterns must be generated again for the changed logic.

Spare gates and tie cells are dont_touch in the copy's database, so the flow's repairs never size, move, remove or use them. Keep them so in your own tools, and never remove a spare, because every cell of the base layers is fixed once the copy is released. Spare cells are no part of the RTL. The netlist ``cpe_stripe.v`` contains them, and its equivalence with the RTL holds because no spare output reaches a functional path.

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
     - 157.2 mW, about 131 mA at 1.2 V
     - sign-off power, run r43
   * - power of cpe_pair on the workload, typical corner
     - none
     - 314.5 mW
     - sign-off power, run p15
   * - static drop inside cpe_stripe, fed at the TopMetal1 pins
     - 2.5% (30 mV)
     - 0.190% (2.28 mV) on ``VDD``, 0.081% (0.97 mV) on ``VSS``
     - sign-off ir, run r43
   * - static drop in the TopMetal2 grid of cpe_pair
     - 0.5% (6 mV)
     - 0.376% (4.52 mV) on ``VDD``, 0.375% (4.50 mV) on ``VSS``
     - sign-off ir, run p15

TopMetal2 lines wider than 5 um that run side by side for more than 50 um must be 5 um apart (the kit's rule TM2.bR). The project's spacing check of the pair's layout finds no fault over its 113 TopMetal2 lines wider than 5 um (check-topmetal2, run p15).

Metal fill
----------

cpe_stripe is delivered filled. Its GDS holds fill (datatype 22) on every layer of the copy that has a density rule: Activ, GatPoly, Metal1 to Metal5 and TopMetal1. The metal fill is also part of the routed database and of the DEF, and the timing views are extracted with it. TopMetal2 is the chip's. A copy draws none, and your grid and your fill take TopMetal2 over the copies, keeping the rule TM2.bR (section Power).

Over a copy
~~~~~~~~~~~

Put no fill of your own on a copy's outline, enlarged by the fill-to-fill spacing of the layer, on Activ, GatPoly, Metal1 to Metal5 and TopMetal1.

.. list-table::
   :header-rows: 1

   * - Layers
     - Keep your fill off the outline by
     - Rule
   * - Activ
     - 0.42 um
     - AFil.b
   * - GatPoly
     - 0.8 um
     - GFil.c
   * - Metal1 to Metal5
     - 0.42 um
     - MFil.b
   * - TopMetal1
     - 3 um
     - TM1Fil.b

The copy's fill is part of its signed-off layout and of its timing views. Fill of yours over it would break the fill's spacing rules or touch it, and would add capacitance that the views do not hold. The abstract closes Metal1 to Metal5 and TopMetal1 over the copy (section Pins), so a router or fill generator that keeps to obstructions stays off. On TopMetal2 you fill freely.

Inside a copy the fill keeps the following clearances, so that the copy's fill meets yours and its neighbour's within the rules:

.. list-table::
   :header-rows: 1

   * - Object
     - Layers
     - Clearance of the copy's fill
   * - the copy's west, east, north and south edges
     - Metal1 to Metal5
     - 0.42 um, the fill-to-metal spacing (MFil.c), since a neighbour's metal may reach the edge
   * - the edges
     - TopMetal1
     - 3 um (TM1Fil.b, TM1Fil.c), so that the fill of two abutted copies lies 6 um apart
   * - the edges
     - Activ, GatPoly
     - 1.5 um, the largest fill-to-drawn spacing (AFil.i)
   * - each pin
     - the pin's own layer
     - 2 um
   * - each SRAM, by its outline
     - Activ, GatPoly, Metal1 to Metal4
     - 1 um

Sign-off's DRC of cpe_pair takes each copy as a black box with its drawn metal and without its fill, so it does not see the fill across the seam. ``make check-seam`` runs the kit's main deck and its extra rules flat on clips 56 um wide across the seam of two filled copies and the pair's margin. The clips cover the seam over the whole height of the die, which the check reads from the pair's GDS. The height is shared into equal cores of at most 420 um, eight for cpe_pair, and each clip runs on past its core by at least 10 um where it is cut, so neighbouring clips overlap by 20 um or more. A marker that a cut makes lies within the widest minimum width of the fill rules (5 um, TM1Fil.a) of the cut edge, and the deepest one reached 4.98 um in run s1, so 10 um keeps such markers out of the cores. A marker counts in every clip whose core it reaches, and a marker wholly outside a clip's core is judged by the neighbour whose core holds it, so no marker along the seam is set aside. Only markers of minimum width, area, extension and enclosure rules within 1 um of a clip's long sides, 28 um from the seam, are set aside, because the cut makes them and the copy's own DRC sees those shapes whole.

On the filled pair of release 1.1 (run p5), the eight clips found no marker in their cores and took 197 s in all (run s1). On the filled pair of release 1.7 they found none either and took 236 s (run p15). ``make check-seam-bad`` shows that the check fails when the fill of both copies is moved to the seam, and when a Metal2 fill square narrower than M2Fil.a1 lies 0.2 um inside the top edge of one clip, where the next clip finds it.

Density
~~~~~~~

A copy alone meets every rule of the kit's density deck but TM2.c, the minimum of TopMetal2, which it cannot meet without TopMetal2 (``make stripe-fill-density``). Your TopMetal2 grid and fill give the rest. cpe_pair, whose own fill covers only its margin of 84 um outside the copies (``make pair-fill``), passes every rule of the deck (``make pair-fill-density``, and sign-off of cpe_pair with the density rules).

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's rule, whole die
     - Kit's rule, every 800 um window
     - One copy, drawn
     - One copy, filled
     - cpe_pair, filled
   * - Activ
     - 35 to 55% (AFil.g, AFil.g1)
     - 25 to 65% (AFil.g2, AFil.g3)
     - 35.82%
     - 36.64%
     - 36.11%
   * - GatPoly
     - at least 15% (GFil.g)
     -
     - 20.93%
     - 21.43%
     - 22.13%
   * - Metal1
     - 35 to 60% (M1.j, M1.k)
     - 25 to 75% (M1Fil.h, M1Fil.k)
     - 30.66%
     - 45.52%
     - 47.64%
   * - Metal2
     - 35 to 60%
     - 25 to 75%
     - 13.09%
     - 37.02%
     - 41.13%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 15.86%
     - 38.14%
     - 42.16%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 16.79%
     - 41.93%
     - 45.38%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 11.61%
     - 44.14%
     - 44.43%
   * - TopMetal1
     - 25 to 70% (TM1.c, TM1.d)
     -
     - 10.57%
     - 51.12%
     - 48.87%
   * - TopMetal2
     - 25 to 70% (TM2.c, TM2.d)
     -
     - none
     - none
     - 35.29% (the pair's straps and fill)

The copy's figures are those of ``make stripe-fill-density`` in run r43 and the pair's those of sign-off's density rules in run p15 (the kit's density deck). The die of cpe_pair, 3345.6 x 3348.12 um, includes a margin of 84 um round the copies. Every 800 um window of the filled copy holds at least 31.82% of Metal2 and 31.43% of Metal3, the sparsest layers in a window.

Timing
~~~~~~

The timing views, the SPEF and the latency files are extracted from the filled layout, with every fill shape taken as a grounded wire. Grounded fill is the largest load that fill can add, and so bounds setup. For hold the project's checks take the worse of the layout with and without fill, because fill can slow the launching or the capturing branch of the clock. Fill that you add outside the copies changes only your own wires.

The fill adds 11.74% to the total wire capacitance of a copy, and 0.27 fF to the median net, 13.5 fF to the 99th percentile and 64 fF at most (``make fill-capacitance``, run r43). At the slow corner it takes 0.15 ns from the worst setup slack, from +0.260 ns to +0.110 ns (``make check-fill-timing``, run r43). Sign-off's own extraction reads the database without the fill, so sign-off's slack of cpe_stripe is that of the unfilled layout, and ``make check-fill-timing`` times the filled layout in both modes at every corner (section Hand-off views).

Hand-off views
--------------

``make handoff`` builds the views from the routed, repaired and filled layout and writes them to ``build/views/``. The views of release 1.7 are listed below with the check that covers each. The NPU top takes the layout, the abstract, the netlist, the three timing models and the latency files, and times the copies with the parasitics and constraints where it needs them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
     - Checked by
   * - layout
     - ``cpe_stripe.gds``
     - with the SRAMs merged in, and fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (section Metal fill)
     - sign-off drc and lvs, clean with the kit's main deck in the release (run r43), which leaves the extra rules out of a block of over 10,000 cells; check-fill-keepout, ``make stripe-fill-density`` and check-seam. The extra rules ran clean on release 1.3's layout (run r30) and have not run on release 1.7's
   * - abstract
     - ``cpe_stripe.lef``
     - pins on Metal3, Metal4 and TopMetal1, obstructions on Metal1 to Metal5 with each signal pin cut out, and on TopMetal1 with each supply strap cut out
     - check-pair, 29 of 29 halo pins meet their partners (run p15), and sign-off drc and lvs of cpe_pair on the views (run p15)
   * - timing models
     - ``cpe_stripe_slow.lib``, ``cpe_stripe_typ.lib``, ``cpe_stripe_fast.lib``
     - 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C, functional mode, each arc with the copy's tree from the ``core_clk`` pin
     - check-liberty, every port within 2.6 ps slow, 2.0 ps typical and 1.6 ps fast of flat timing against 50 ps, and check-halo (run r43)
   * - mean register arrival
     - ``cpe_stripe_latency_slow.tcl``, ``cpe_stripe_latency_typ.tcl``, ``cpe_stripe_latency_fast.tcl``
     - 2.275, 1.473 and 1.010 ns in release 1.7, the copies' part of the source latency of the virtual clock (section Clock)
     - check-halo and ``make pair-flat-timing`` (run r42)
   * - netlist
     - ``cpe_stripe.v``
     - the routed netlist, SRAMs as instances
     - sign-off equiv, rtl and lvs (run r43). ``make equiv`` of the routed netlist with the RTL on a rebuild of the layout at commit 3a93417 whose DEF and GDS match run r42's digests, and in CI of that commit
   * - parasitics
     - ``cpe_stripe_slow.spef``, ``cpe_stripe_typ.spef``, ``cpe_stripe_fast.spef``
     - one extraction with the kit's rules and every fill shape as a grounded wire, capacitance scaled by 1.12 at slow and 0.88 at fast as in sign-off, each timing model written from its own corner's file
     - check-liberty and ``make pair-flat-timing`` (run r43)
   * - constraints, functional mode
     - ``cpe_stripe.sdc``
     - written from ``constraints/func.sdc`` after the tree, each budget referred to the clock pin of a register at the mean arrival (``-reference_pin``)
     - sign-off sdc and slack on ``constraints/func.sdc`` (run r43)
   * - constraints, scan shift
     - ``cpe_stripe_shift.sdc``
     - written from ``constraints/shift.sdc`` after the tree in the same way: 40 ns on ``core_clk``, ``scan_en`` and ``scan_mode`` at 1, ``rst_n`` bounded by 20 ns
     - sign-off sdc and slack on ``constraints/shift.sdc`` (run r43)
   * - spare cells
     - ``cpe_stripe_spares.csv``
     - every spare cell with its cluster, instance name, type and place (section Spare cells), from release 1.3 on
     - check-spares on the final DEF (run r43)

Each timing model contains the copy's own tree in every arc, so between registers of the top and registers of a copy the models give the real path. The port budgets count from the copies' registers only through the virtual clock of section Clock, which is how cpe_pair and check-halo time them.

cpe_pair checks the abutted pair before hand-off. Every halo pin meets its partner without routing, and the hops meet setup and hold through the views and flat (section Clock). Its release sign-off (run p15, on the views of run r43) gives SIGNOFF PASS: DRC with the kit's density and extra rules on the pair filled in its margin, LVS, the drop in its TopMetal2 grid and every port budget through the views. Sign-off takes each copy as a black box there, so ``make check-seam`` checks the copies' fill across the seam.
