Specification of cpe_stripe
===========================

cpe_stripe is one copy of the NPU's fused convolution and pooling engine, hardened in IHP SG13G2 as a macro that runs at 155 MHz. It carries a stripe 16 columns wide and the full image height through up to four fused 3x3 layers. Every layer is followed by requantization to int8 and an optional 2x2 max pool. The NPU places four copies side by side, abutted from west to east, and each copy sends the last two columns of every layer's input rows to its east neighbour over the halo link. Two abutted copies form cpe_pair (u_stripe0 west, u_stripe1 east), the level at which you check abutment and halo timing.

What you can observe at the ports (packets, data and status beats, credits, reset) is specified in *Interface of cpe_stripe*, and the rules for the NPU top are in *Integration of cpe_stripe*.

The sizing parameter ``LANES`` is the number of output-channel lanes. It is 8 by default (``cpe_pkg``), and every rate below is given per group-row, which is 16 columns by ``LANES`` output channels.

Function and schedule
---------------------

A pass is a set of configuration packets followed by the rows of one stripe. Layer ``l`` has ``Cin_l`` input channels (at most 32), ``Cout_l`` output channels, a shift, and ReLU and pool flags. Output pixel ``(y, x)`` is the sum over channels and taps of ``in(y - 2 + ky, x - 2 + kx) x w(ky, kx)``, so an output row needs input rows ``y - 2`` to ``y`` and an output column needs input columns ``x - 2`` to ``x``. Rows and columns before the start of the image read as zero, and columns -2 and -1 come from the west neighbour. The arithmetic is bit-exact to the reference model and is restated in the interface specification, section Arithmetic.

The MAC array has 16 columns and ``LANES`` lanes. It computes one group-row of layer ``l`` in ``9 x Cin_l`` cycles and takes the taps in the order channel, ``ky``, ``kx``. In every cycle the activation window broadcasts one byte for each column to all lanes, and the weight store broadcasts one byte for each lane to all columns. The row buffer and the halo store are read once for every ``ky``, which is once in three cycles. At the last tap the sums move into shadow registers and the next group-row starts without a bubble. The requantizer drains the shadow registers one column a cycle. The output rows of every layer but the last are written back into the other row buffer bank as the next layer's input rows, and their last two columns are sent east as halo words. The last layer's rows leave through the egress.

The sequencer issues work in units. An unpooled layer's unit is one group-row. A pooled layer's unit is rows ``2n`` and ``2n + 1`` of one group, issued back to back, so that the pool has to hold only one even row. A unit is issued only when its input rows, its halo rows and its output slot are all present and it holds the halo credit that it needs. Nothing stalls inside a unit, so no stall signal reaches the MAC array. When several layers are ready, the turn goes round. It starts at the layer after the one that last finished a row, and a layer keeps it for the other groups of its row. A layer that feeds a pooled layer also keeps it after an even row, because each unit of the pooled layer takes two of its rows. Each layer then runs ahead of the layer that it feeds, whose units cover the write-back of the next row (Ring depths). A unit of one input channel that has been chosen stays chosen while the array waits for its spacing (Throughput).

Pipeline
--------

The table counts clock edges from the cycle in which the sequencer issues a read for a unit. A read takes ``RD_LATENCY = 3`` cycles from the request to the read register, because the SRAM captures its address one edge after the address register is loaded and its access (5.2 ns at the slow corner) then fills the next cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - SRAM address and enable registers (row buffer, halo store, weight store)
   * - 2
     - SRAM input latches, reached through the hold delay cells
   * - 3
     - read registers at the SRAM pins
   * - 4
     - activation window (``kx`` shift with the halo columns) and weight word register
   * - 5
     - broadcast registers, placed by column group and lane
   * - 6
     - product registers, 8x8 signed into 16 bits
   * - 7 to ``6 + 9 x Cin``
     - accumulators, one tap a cycle, in a one-cycle 24-bit loop
   * - ``7 + 9 x Cin``
     - shadow registers
   * - next five edges
     - requantization (bias, scale, rounding shift, saturation and ReLU) and pool
   * - about ``13 + 9 x Cin``
     - egress buffer, row buffer write-back or halo transmit stage

At ``Cin = 1`` the first column of a group-row reaches the egress buffer about 22 cycles after its unit was issued, and the last column 15 cycles later.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - row buffers
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 8
     - 416.64 x 118.78
     - two banks of four, a bank word of 128 bits holds one row of one channel (byte ``x`` is column ``x``)
   * - weight store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - 512 tap words of ``LANES`` bytes, interleaved by bit 0 of the tap word address
   * - halo store
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 1
     - 419.95 x 136.97
     - 256 words, each the two halo columns of one row and channel, written by the halo link on one port and read by the window on the other

The sizes are those of the kit's LEF views. Together the eleven macros cover 0.640 mm2. Each SRAM sits behind its wrapper (``cpe_sram_256x32``, ``cpe_sram_256x64``, ``cpe_sram_2p_256x16``), its BIST ports are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1. Every read data pin goes straight into a register placed at the pins, with no logic between. Each macro also has its own enable, address and data registers at its input pins, even where the four SRAMs of a bank take the same address. One register driving several macros would span the stack, which costs slew and routing tracks at the macro edges (see the first placement in runs/).

Row buffers
~~~~~~~~~~~

The four SRAMs of a bank are read and written together, so a bank is a 256 x 128-bit memory and SRAM ``i`` holds columns ``4i`` to ``4i + 3``. The input rows of layer ``l`` live in bank ``l mod 2``. Layer 0's rows arrive from the ingress, and the rows of every later layer are written back by the layer before it, which therefore always writes the bank that it does not read. Each layer has a ring of ``R_l`` row slots in its bank, and a slot holds the ``Cin_l`` channel words of one row. The rings of the layers in one bank lie one after the other from address 0. When the MAC array, the write-back and the ingress want one bank in the same cycle, the read goes first, then the write-back, then the ingress, which waits through ``s_axis_tready``.

A slot is freed only after the last group of the last output row that uses it has read its channel ``Cin_l - 1``. That read comes at cycle ``9 x (Cin_l - 1)`` of that group-row, with ``ky = 0``. Freeing the slot earlier, for example when the unit is issued, lets the next row overwrite channels that are still to be read. The one exception is a layer after the first with 16 input channels or more, which frees the slot at the read of channel ``Cin_l - 2``, 9 cycles before the last read, so that a chain keeps the rate (Ring depths). The next row's write-back comes from a unit issued after that last read, so it never reaches the slot in time.

A row written back by a layer that drains 16 columns (every layer up to the first pooled one, that one included) counts as present for the next layer when the requantizer drains column 7 of the row's last group. The group-row's last column reaches a write-back buffer 8 cycles later. The next layer's unit is issued 4 cycles after the count at the earliest, and it reads channel ``c`` of its newest row, at ``ky = 2``, ``9 x c + 8`` cycles after its issue, so at least ``9 x c + 4`` cycles after the last column. A write-back buffer drains its words within 12 cycles, because the array's reads go first but take at most one cycle in three. The buffer of the group-row before, which filled 16 cycles or more before this one, has therefore drained 3 cycles before the last column, and with it the words of earlier groups. The word of channel ``c`` of the last group is written within ``2 x c + 2`` cycles after the last column. A row of a layer that drains fewer columns, behind a pooled layer, ends up to 12 cycles sooner and can find the other buffer still draining, so it counts as present only once the first word of its last group is written. The next layer then reads channel ``c`` at least ``9 x c + 13`` cycles after that word. No word is therefore read before it is written. Two RTL assertions in the row buffer fail on a read of a word of a group-row whose columns still enter a write-back buffer, and of one that still waits in a buffer.

Weight store
~~~~~~~~~~~~

A tap word holds one tap of one input channel for ``LANES`` output channels. Even tap words are kept in the first SRAM and odd ones in the second, both at address ``word / 2``. A ``WEIGHTS`` beat carries a pair of words and is written to both SRAMs in one cycle. During a pass the array reads one tap word every cycle. Each SRAM has its own enable and address register, so either can be read in any cycle. The reads do not simply alternate. At ``Cin = 1`` a unit ends on tap word 8 and the next unit starts on word 0, so SRAM 0 is read in two cycles in a row. Configuration packets wait until a pass has drained, so writes never meet the array's reads.

Halo store
~~~~~~~~~~

The receiver keeps a ring of ``D_l`` rows for each layer, with ``D_l = R_l``, and each ring slot holds one word for each of the ``Cin_l`` channels. The rings of all layers lie one after the other from address 0. The halo store is never read and written on one address in one cycle, because a slot is written only under a credit that was granted after the slot was freed. A layer that frees its slot 9 cycles before the last read (Ring depths) still reads its last channel first, because the word of that channel is at least the 16th of the next row, and it arrives more than 16 cycles after the credit. The macro does not resolve such a conflict, so the testbench asserts that it never happens.

Derivations
-----------

Capacity
~~~~~~~~

The configuration limits and their status bits are listed in the interface specification, section Capacity rules. They follow from the memories as shown below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Use by layer ``l``
     - Capacity
   * - weight store
     - ``9 x Cin_l x ceil(Cout_l / LANES)`` tap words
     - 512 words
   * - requantization table
     - ``Cout_l`` entries
     - 64 entries
   * - row buffer bank ``b``
     - ``R_l x Cin_l`` words for every layer with ``l mod 2 = b``
     - 256 words
   * - halo store
     - ``D_l x Cin_l`` words for every layer
     - 256 words

``R_l`` is the ring depth of layer ``l`` (Ring depths). The halo store rule implies both row buffer rules. A bank sums the same terms ``R_l x Cin_l`` as the halo store does, but only over half of the layers, so no bank can exceed 256 words while the halo store fits. The halo store rule holds in every copy, with or without a west neighbour, so that every copy of a chain accepts the same configurations.

The weight store bounds a pass to about 56 input channels over all its layers (``512 / 9``), but it does not bound the output channels, because one tap word serves ``LANES`` of them. The requantization table therefore has a rule of its own. Since ``Cin_(l+1) = Cout_l`` and an input layer has at most 32 channels, every layer but the last has ``Cout_l`` at most 32.

Ring depths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer ``l``
     - ``R_l``
   * - pooled
     - 6
   * - unpooled, ``l`` > 0 and ``Cin_l`` at most 15
     - 5
   * - every other unpooled layer, layer 0 among them
     - 4

Output row ``y`` reads rows ``y - 2`` to ``y``, and the slot of row ``r`` is freed during output row ``r + 2``, so the row that takes a freed slot is ``R - 2`` rows ahead of the output row that freed it. Layer 0's slots are filled by the ingress. With ``R = 4`` the slot of row ``y + 1`` is freed during output row ``y - 1``, which leaves a whole group-row time to write ``Cin`` words. With three slots it would be freed only at cycle ``9 x (Cin - 1)`` of the last group of output row ``y``, which leaves 9 cycles, and the array would wait for every row when ``Cin`` is above 9.

A pooled ring holds 6 rows. A pooled unit computes output rows ``2n`` and ``2n + 1`` and so reads the four rows ``2n - 2`` to ``2n + 1``, while rows ``2n + 2`` and ``2n + 3`` arrive for the next unit.

A later layer, the consumer, gets its rows from the write-back of the layer before it, the producer. A producer that drains 16 columns counts its row as present ``9 x Cin_p + 20`` cycles after its last group for the row starts (the odd row of a pooled unit), and a narrower producer, whose write-back can wait for the buffer before it, at most ``9 x Cin_p + 27`` cycles after (Row buffers). The selection takes 4 more cycles, so the consumer's unit for the row can start ``W = 9 x Cin_p + 24`` cycles after the producer's, or up to ``9 x Cin_p + 31`` behind a narrower producer. The producer's unit for row ``r`` needs the slot of row ``r - R``, which the consumer frees in its unit for row ``r - R + 2``. That unit of the consumer, the producer's units for row ``r`` and the latency ``W`` must therefore fit into ``R - 2`` row times ``P``, where ``P`` is the time of all units for one row of the consumer:

``(R - 2) x P >= G_c x u_c + (G_p - 1) x u_p + W``

Here ``u = max(9 x Cin, 16)`` is a group-row and ``G`` the groups of a layer. A producer of one channel that follows a longer unit adds 7 cycles, because its capture waits for the drain (Throughput).

In a copy without an east neighbour, the freed slot reaches the selection 3 cycles before the consumer's unit ends (12 cycles for a consumer that frees early, below), so the producer's unit can follow it directly, as the turn order does. With two layers ``P = G_p x u_p + G_c x u_c``, and rings of 4 rows need ``(G_p + 1) x u_p + G_c x u_c >= W``. Layer 0 always drains 16 columns, and the condition holds for every pair of layers with at least 10 cycles to spare, the fewest at ``Cin_p = 2`` and ``Cin_c = 1`` (52 against 42) and at ``Cin_p = 1`` and ``Cin_c = 2`` (50 against 40, the 7 cycles included).

In a pass of three or four layers, the turn can leave only the units of a third layer between a producer's row and its consumer's unit. The fewest such cycles come from an unpooled layer 0 of one channel, whose two units of 16 cycles follow the row of layer 1. Layer 1 then drains 16 columns, so the consumer, layer 2, needs 24 of those 32 cycles (``W - 9 x Cin_p``).

With an east neighbour, the slot returns as the neighbour's credit, which takes 3 more cycles through the port registers and the sender's counter, so the producer's unit cannot follow the consumer's unit directly. With rings of 4 rows the producer then runs two rows back to back after two rows of the consumer, and the consumer waits unless the producer's next row and one more group cover the latency and the halo hop, roughly ``(G_p + 1) x u_p >= W + 5``. That fails for small producers. A fifth row gives the loop a third row time, ``3 x P``, so the credit of a slot is needed a whole unit of the consumer after it is granted.

A pooled producer does two rows of work for each row that it writes, but one of a single group and one or two channels still runs its unit straight after the consumer's unit that frees its slot. On a chain the credit for that slot then comes too late with rings of 4 rows, for example with ``Cin0`` 2, then 4 pooled and 8, so the fifth row does not depend on whether the producer pools.

The fifth row costs at most 15 words of a bank and of the halo store for each layer. A later layer of 16 channels or more keeps 4 rows and frees each row at the read of its last but one channel, 9 cycles before the last read, so that its credit reaches a producer of 1 or 2 channels in time on a chain. No word of the next row reaches the last channel's slot in those 9 cycles. A write-back comes from a unit issued after the consumer's last read, and a halo word for that slot is at least the 16th word of its row after the credit. Assertions in the sequencer and the halo receiver check both, and the halo link proofs let the abstract window read the last channel up to 9 cycles after the free. A ring of 16 channels with a fifth row would reject passes at the halo store limit that rings of 4 accept, such as ``Cin0`` 1, then 1 to 16, 16 to 1, 1 to 28 and 28 to 1 pooled, which takes 241 words with the rings of the table and would take 257, so the rule stops at 15. At 4 lanes a producer for a consumer above 8 channels has 3 groups or more and covers the latency, so the rule of 15 only spends words there, and it is kept so that both macros have one rule.

After a pooled layer the fifth row costs ``Cin_l`` words of a bank and of the halo store. A pass such as ``Cin0`` 32 pooled to 8, 8 to 4 and 4 to 8 pooled fills 256 words, while ``Cin0`` 32 pooled to 8, pooled to 4 and then 4 to 8 takes 260 and is rejected.

Throughput
~~~~~~~~~~

A group-row takes ``max(9 x Cin_l, 16)`` cycles. The first term is the MAC array, which performs ``16 x LANES = 128`` multiply-accumulates a cycle. The second is the drain of 16 columns through the requantizer at one column a cycle. At ``Cin_l = 1`` the 64-bit egress sets the same bound on an unpooled last layer, since a group-row is 16 beats of 8 bytes.

This deviates from the rate in the requirements, one group-row every ``9 x Cin`` cycles, for layers with ``Cin = 1`` only. Such a layer, whether it is the last or an intermediate one, takes 16 cycles a group-row and not 9. A second requantization column would remove the bound for intermediate layers but cost about 20,000 cells, so the drain stays at one column a cycle.

A unit of one channel has 9 taps, and it starts only when its capture will come at least 16 cycles after the previous one. A unit of more channels captures at least 18 cycles after it starts, so it may start right after the last tap of a unit of one channel. A unit of one channel therefore takes 16 cycles of array time, its 9 taps and 7 cycles before them after a longer unit or after them before another unit of one channel. Once chosen, it is not replaced while the array waits out those 7 cycles, because a unit chosen in its place would start only after them and the unit of one channel would then wait again.

A fused pass issues its units in turns, and the array is never idle while a unit is ready. With ingress and egress never stalled, and neighbours that keep pace, an output row of the pass takes on average

``sum over l of N_l x G_l x max(9 x Cin_l, 16)`` cycles,

where ``G_l = ceil(Cout_l / LANES)`` and ``N_l`` is the number of rows of layer ``l`` for one output row, 2 to the power of the number of pooled layers from ``l`` to the last. The ring depths give every layer its next unit in time (Ring depths), in one copy and on a chain, at both lane counts. The required rate therefore holds for every layer with ``Cin`` of 2 or more.

On one unpooled layer with ``Cin = 32`` and ``Cout = LANES`` a group-row is ``9 x 32 = 288`` cycles, which is the throughput target. In those 288 cycles the memories are used as follows, so none of them limits the rate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Accesses in 288 cycles
   * - row buffer bank 0
     - 96 reads (one for each ``ky`` of each channel) and 32 ingress writes
   * - row buffer bank 1
     - ``LANES`` write-back words, only when a later layer follows
   * - halo store
     - 96 reads on the read port and 32 halo writes on the write port
   * - weight store
     - 288 reads, one a cycle, from whichever SRAM holds the next word

The testbench measures the rate on this layer and prints ``FIGURE row_cycles N``, the mean number of cycles between successive group-rows after the first, which must be at most 288. It also measures the 16-cycle group-row at ``Cin = 1``.

Egress buffer
~~~~~~~~~~~~~

The last layer issues a unit only when the egress buffer has room for its whole group-row, and the room stays reserved until the beats leave. The buffer never overflows, whatever its size, so its size only decides whether the issue rate at ``Cin = 1`` can be sustained.

The room is released beat by beat as the beats leave through ``m_axis``. At ``Cin = 1`` a unit is issued every 16 cycles, and in the RTL the beats of its group-row leave from about 31 to about 46 cycles after its issue. When the next unit is due, the unit issued 16 cycles before still holds all of its 16 beats, and the one issued 32 cycles before still holds about 15. With the new unit's 16 beats, about 47 beats must be free or reserved at once, so the buffer holds ``EGRESS_DEPTH = 48`` beats of 64 bits. A depth of 40 would hold the issue back and the rate at ``Cin = 1`` would fall below one group-row every 16 cycles. If the latency grows, the rate at ``Cin = 1`` drops slightly, and the data stays correct.

Halo transmit stage
-------------------

The east halo words of a copy come from two sources. Every group-row of a layer other than the last gives one word for each of its lanes, holding that lane's output columns ``W' - 2`` and ``W' - 1``, where ``W'`` is the layer's width after its pool. The ingress gives one word for each layer-0 pixel beat. Both feed one transmit register ahead of the east port registers, and at most one word enters it in a cycle. The link drains one word a cycle, because every word was sent under a credit reserved at issue, so the transmit register never has to hold a second word.

The words of a group-row pass two register sets in ``cpe_halo_tx`` on their way to the transmit register:

.. list-table::
   :header-rows: 1

   * - Registers
     - Hold
     - Loaded
     - Released
   * - capture slot (``slot_*``)
     - columns ``W' - 2`` and ``W' - 1`` of one group-row, its lane count and its tag
     - at column ``W' - 2`` (low bytes) and at column ``W' - 1`` (high bytes), which marks the slot full
     - whole, into the queue, in a cycle in which the queue holds at most one word
   * - word queue (``words_*``)
     - the words of one group-row that are not yet sent
     - from the slot
     - one word a cycle, into the transmit register

The ingress waits while the queue holds words, and the capture never waits for the ingress.

The slot is needed because a group-row can drain right behind the one before it, so that its capture starts while the earlier words still queue. Drains start at least 16 cycles apart. If group-row ``U`` starts to drain in cycle ``s``, its column ``W' - 1`` arrives by ``s + 15``. The queue then holds only words of the group-row before ``U``, which moved into the queue by cycle ``s`` and have left by ``s + LANES``, so ``U`` moves into the queue by ``s + 16``. The next group-row starts to drain in ``s + 16`` or later, and its column ``W' - 2`` comes one cycle after that at the earliest, in a pooled layer of width 4 (``W'`` = 2). The slot is therefore empty or moving whenever a capture arrives, with no cycle to spare in that case. At 8 lanes a capture waits in the slot for at most 4 cycles, when column ``W' - 1`` of a layer of width 4 meets the last 5 words of a full-width group-row of 8 lanes. At 4 lanes it never waits. When the queue is empty, a group-row's first word is at the east port 4 cycles after its column ``W' - 1`` leaves the pool.

Two RTL assertions check the stage, and every bench run carries them: the ingress never offers a word while the queue holds words, and no capture column arrives while the slot is full and not moving.

The SBY proof of the link covers the capture in its task ``capture``, at 8 and 4 lanes. It drives the transmitter's column port with abstract drains of 16 columns, each starting in any cycle after the last column of the one before. Each drain is a group-row of width 16, 8 or 4, pooled (every second column of its odd row) or not, with 1 to ``LANES`` lanes, any layer that sends halo words, any tag and any data, while the harness's abstract sender pushes words of layer 0 through the ingress port. For every such sequence from reset, the proof shows that each captured word leaves the east port in capture order with its own two columns and its tag, that no other capture word leaves, and that no ingress word is lost. A cover shows a group-row of width 4 taking its column ``W' - 2`` while the words of a full-width group-row of ``LANES`` lanes still queue.

The proof does not cover the following:

* The real drain timing. The 16-cycle spacing of drains is assumed, and the MAC array asserts it in simulation.
* The requantizer and the pool that form the columns, and the sequencer that sets ``halo_send``, the tag and the lane count of each group-row.
* The link beyond the east port while group-rows are captured. The other tasks of the link proof have the ingress port as the only source, with an abstract sender that pushes the words of any layer in row and channel order.
* A reset after the first cycle.

Halo hop
~~~~~~~~

A halo word passes four stages: the sender's port register, the receiver's port register, the halo store's address and data register, and the write into the halo store. It therefore takes at most 4 cycles from the sender's port register to the write, and no buffer on the way can hold a word. The chip's row lag between copies assumes this hop, so you must not add a register to the link.

Accumulator width
~~~~~~~~~~~~~~~~~

The largest sum is ``32 x 9 x 128 x 128 = 4,718,592``, when every product is ``(-128) x (-128)`` over 32 channels and 9 taps. The most negative is ``-128 x 127 x 288 = -4,681,728``. Both fit the 24-bit signed range of plus or minus 8,388,608, so the accumulators never wrap. The requantizer adds the 24-bit bias into 25 bits and multiplies by the 16-bit unsigned scale, so its product is 41 bits wide before the shift.

Timing budget
-------------

The period is 6.45 ns (155 MHz), with 0.2 ns of setup uncertainty and 0.05 ns of hold uncertainty and a 5% derate on cells and wires, early and late.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - SRAM read to read register (256x32)
     - 6.45 - 0.20 - 5.48 - 0.31 = 0.46 ns for wire and skew
   * - SRAM read to read register (256x64)
     - 6.45 - 0.20 - 5.50 - 0.31 = 0.44 ns for wire and skew
   * - register to SRAM input, hold
     - the SRAM asks 0.65 to 1.08 ns of hold, so each driven SRAM input gets a delay cell
   * - accumulate loop
     - 24-bit add and select, about 2.5 ns
   * - north inputs and ``s_axis_tready``
     - 6.45 - 3.2 - 0.2 = 3.05 ns to or from the port register
   * - south outputs and ``m_axis_tready``
     - 6.45 - 2.9 - 0.2 = 3.35 ns
   * - halo and credit ports
     - 6.45 - 2.3 - 0.2 = 3.95 ns

Every port has a register next to its pin, and the read register of every SRAM sits at the SRAM's pins. There is no multicycle or false path inside ``core_clk``.

The read path leaves less than half a nanosecond, so the read register must sit at the SRAM pins with a light load on the data pin, and the SRAM clock pin must hang on the same clock leaf as its read register. A load of 34 fF instead of 10 fF on a data pin costs about 50 ps. The hold figures apply to address, data and mask, while the enables ask 0.32 to 0.51 ns. A register on the same leaf as the SRAM reaches its input about 0.3 ns after the edge, which is about 0.6 ns too early. There are 964 SRAM inputs if every bit mask is driven and 548 if the masks are tied high, and a tied input needs no delay cell.

The SRAM figures above and in the next table were read from the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Conditions
   * - read access, 256x32, slow
     - 5.22 ns, 5.48 ns with the 5% derate
     - 0.19 ns clock slew, 10 fF on the data pin
   * - read access, 256x64, slow
     - 5.24 ns, 5.50 ns with the derate
     - same
   * - read access, 2P 256x16, slow
     - 5.16 ns, 5.42 ns with the derate
     - same
   * - read access, 256x32, fast
     - 1.88 to 2.00 ns
     - whole table
   * - setup of ``sg13g2_sdfrbpq_1`` on ``D``, slow
     - 0.31 ns
     - falling data with 0.08 ns slew, 0.15 ns clock slew
   * - clock to ``Q`` of ``sg13g2_sdfrbpq_1``, slow
     - 0.27 to 0.39 ns
     - up to 23 fF and 0.1 ns clock slew
   * - hold of address, slow
     - 0.65 to 0.94 ns
     - clock slew up to 0.11 ns, data slew up to 0.06 ns
   * - hold of data and mask, slow
     - 0.80 to 0.94 ns (256x32), 0.88 to 1.08 ns (256x64), 0.69 to 0.85 ns (2P 256x16)
     - same
   * - hold of address, data and mask, fast
     - 0.26 to 0.42 ns
     - same
   * - minimum clock pulse width
     - 0.4 ns
     - every macro

Cells and area
--------------

The cell counts below come from a trial synthesis of the first RTL with the module hierarchy kept, so that every unit is counted on its own. The estimate made before the RTL is given beside them. The RTL was then revised to cut the area of the egress and the write-back, and its flat synthesis gives 122,045 cells with 22,960 registers (run r15).

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Estimate
     - Trial synthesis
   * - ``cpe_mac_array``, ``cpe_mac``
     - 16 columns by ``LANES`` lanes, int8 products into 24-bit accumulators, shadow registers
     - 62,000
     - about 65,100
   * - ``cpe_requant``
     - ``LANES`` units at one column a cycle and the 64-entry parameter table
     - 20,000
     - 29,350
   * - ``cpe_egress``
     - 48-beat output buffer, 64-bit AXI4-Stream, one clock gate per entry
     - 2,500
     - 14,357
   * - ``cpe_rowbuf``
     - two banks of four SRAMs, write arbitration, read registers
     - 3,000
     - 10,931
   * - ``cpe_sequencer``
     - pass and layer configuration, unit issue, ring pointers, credits, status
     - 5,000
     - 6,254
   * - ``cpe_ingress``
     - AXI4-Stream input, skid buffer, packet parser
     - 3,000
     - 2,884
   * - ``cpe_halo_tx``
     - east port registers, one transmit stage, capture slot and word queue, credit counters
     - 3,000 with ``cpe_halo_rx``
     - 2,590
   * - ``cpe_pool``
     - 2x2 max pool at stride 2, even-row buffer of ``16 x LANES`` bytes
     - 3,000
     - 2,540
   * - ``cpe_halo_rx``
     - west port registers, halo store writes, tag checks
     - with ``cpe_halo_tx``
     - 1,563
   * - ``cpe_weight_store``
     - two SRAMs, configuration writes, one tap word a cycle
     - 1,500
     - 738
   * - ``cpe_act_window``
     - 18-pixel window (16 columns and two halo columns), ``kx`` shift, broadcast registers
     - 4,000
     - 706
   * - wrappers and top
     - SRAM, clock gate and reset synchronizer wrappers
     - 
     - about 370
   * - **whole macro**
     - registers
     - **115,000**, about 17,000 registers
     - **137,414**, 22,838 registers

The flow adds the clock tree, the scan enable and reset trees and the SRAM hold cells, which the estimate put at 9,000 cells. The flat synthesis of the flow gives a few thousand cells less than the sum by module, because it shares logic across module boundaries (see runs/).

The placed area follows from the synthesized netlist. In run r15, 22,960 scan flip-flops at 63.5 um2 (``sg13g2_sdfrbpq_1``) take 1.46 mm2, the other cells about 0.95 mm2 and the SRAMs 0.64 mm2, about 3.05 mm2 in all before placement adds buffers (see Floorplan).

Sizing parameter
----------------

``LANES`` stays 8. The trial synthesis gave about 137,000 cells and the revised RTL gives 122,045 (run r15), both within the locked ceiling of 210,000 cells and the sign-off capacity of about 150,000 cells at this node, and the die of the revised RTL fits the 7 mm2 outline (see Floorplan). The 105,000 cells named in the requirements are an estimate and not a target. A value below 8 would cost more rate than it saves area. At 7 lanes an 8-channel output needs two group-rows a row, so it runs at half the rate, and the layer with ``Cin = 32`` and ``Cout = 8`` needs ``9 x 32 x 2 = 576`` tap words and is rejected. At 4 lanes about 40% of the cells go and the throughput halves. ``LANES`` is set by a build option, and the model takes it as an option (section on the four-lane derivative).

Floorplan
---------

The die is a rectangle twice as high as it is wide, at 66% utilization. The floorplan script sizes it from the synthesized netlist. It takes the cell area, adds the growth of every register into a scan flip-flop, allows 9% for the repair and port buffers, the clock tree and the SRAM hold cells, adds the SRAMs and divides by 0.66 to get the core. The 9% is what run r15 measured; with the 6% allowed there, its routed design filled 67.2% of the core. With a core margin of 9.6 um at the west and east edges and 11.34 um at the north and south, the width ``w`` solves ``(w - 19.2) x (2w - 22.68) = core area`` and is rounded up to a multiple of 4.8 um. The outline is frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Item (netlist of run r17)
     - Area (mm2)
   * - standard cells as synthesized
     - 2.077
   * - growth of 22,960 registers into scan flip-flops
     - 0.333
   * - 9% for repair and port buffers, clock tree and hold cells
     - 0.217
   * - eleven SRAMs
     - 0.640
   * - total
     - 3.267
   * - core at 66%
     - 4.951

The width comes out at 1588.6 um and is rounded up to 1588.8 um, so the die is 1588.8 x 3177.6 um (5.05 mm2), within the 7 mm2 outline. The core is 1569.6 x 3154.9 um (4.95 mm2), and the routed design fills 65.8% of it (run r17). The width is frozen with the RTL in the flow's settings.

::

                               core_clk, x 787
                                    |              143 north pins, x 1003 to 1545
     +------------------------------+-------------------------------------+
     |  north strip, 40 um, clock root                                    |
     |  +-------------+           +-------------+                         |
     |  | bank 0, R0  |           | bank 0, R0  |    ingress and its      |
     |  |:::::::::::::|           |:::::::::::::|    port registers       |
     |  |   read channel, 120 um, register bands   |                      |
     |  |:::::::::::::|           |:::::::::::::|    halo transmit        |
     |  | bank 0, MX  |  100 um   | bank 0, MX  |                         |
     |  +-------------+           +-------------+                         |
     |    20 um, no cells                                                 |
     |  +-------------+           +-------------+                         |
     |  | bank 1, arranged as bank 0            |                         |
     |  +-------------+           +-------------+    requantization       |
     |    20 um, no cells                                                 |
     |  +-------------+                                                   |
     |  | halo store, R0, pins south   sequencer                           |
     |  +-------------+                                                   |
   W |  halo pins and halo receive                         halo pins      | E
     |                                                                    |
     |  MAC array, all 16 columns                    requantization       |
     |                                               and pool             |
     |                                                                    |
     |  egress buffer and         +-----------------------------------+   |
     |  south port registers      | weight store SRAM 1, R0           |   |
     |                            |:::: read channel, 120 um :::::::::|   |
     |                            | weight store SRAM 0, MX           |   |
     +----------------------------+-----------------------------------+---+
          76 south pins, x 30 to 740

The drawing is to scale across, not up. The macros, the pins and the register bands at the SRAM pins are placed by the script. Every other cell is placed by the placer from connectivity, and the units in the drawing are where the placer put most of their registers in run r15.

.. list-table::
   :header-rows: 1

   * - Region, north to south
     - Height (um)
     - Contents
   * - north strip
     - 40
     - the clock root under ``core_clk``, and no other pin above the SRAMs
   * - row buffer bank 0
     - 360.7
     - two SRAMs in R0 above two in MX, 2 x 118.78 plus a 120 um read channel
   * - gap
     - 20
     - wires only
   * - row buffer bank 1
     - 360.7
     - the same as bank 0
   * - gap
     - 20
     - wires only
   * - halo store
     - 136.97
     - in R0 with its pins facing south
   * - logic
     - 1,820
     - halo receive, sequencer, window, MAC array, requantization, pool, egress
   * - weight store
     - 360.7
     - SRAM 0 in MX flush with the south edge and SRAM 1 in R0 above it, with a 120 um read channel between

The figures are those of the settings. The script snaps every macro to the row grid of 3.78 um, so the channels come out at 123.1 um and the gaps at about 21 um. Across the die, the row buffers stand in two columns of 416.64 um, 20 um from the west edge of the core and 100 um apart, and the ingress, the halo transmitter and most of the requantization take the 600 um east of them. The weight store sits 20 um from the east edge of the core. The macros keep orientations R0 and MX only, so that their Metal4 supply pins stay vertical.

Register bands
~~~~~~~~~~~~~~

Every register that takes read data from an SRAM or drives one of its inputs is fenced into a band 36 um deep along the pin edge of its macro. The script finds these registers by tracing the nets of every SRAM signal pin, so the fences follow the netlist. The run r15 netlist has 918 such registers in 11 bands, one for each macro, because every SRAM has its own input registers. Rows keep a halo of 4 um from every macro pin edge, so that the router can reach the pins.

Without the bands the placer left the read registers on average 126 um from the data pins of a row buffer SRAM and 182 um from those of a weight SRAM, and up to 297 um (run r0). The data pins then missed their capacitance limit and the read path, which has 0.46 ns for wire and skew, missed by 0.48 ns. The input registers sat 150 to 210 um from their pins, and the weight store's address pins saw a slew of 1.68 ns against a limit of 0.6 ns. With the bands the read loads sit 13 to 53 um from their pins (run r1b).

Sizes and reasons
~~~~~~~~~~~~~~~~~

The first layouts of the plan's floorplan did not route. Global routing overflowed by up to 455% at the row buffer stack (run r0), because every bus of the ingress, the window and the write-back had to pass the stack. The sizes below changed from the plan to remove that congestion, and each was kept only where a run showed the gain.

.. list-table::
   :header-rows: 1

   * - Item
     - First plan
     - As built
     - Run
   * - north strip
     - about 100 um
     - 40 um
     - r1
   * - north pins other than ``core_clk``
     - along the whole north edge
     - east of the row buffers
     - r1
   * - read channels where pin edges face
     - at least 80 um
     - 120 um
     - r2
   * - gaps between stacked macros
     - 20 um
     - 20 um, with no cells
     - r4
   * - halo at macro pin edges
     - none
     - 4 um
     - r4
   * - gap between the row buffer columns
     - 20 um
     - 100 um
     - r5

North pins. In the first plan half of the north pins sat above the row buffers, so the ingress registers spread from y 1389 to 3139 and their buses crossed the macro stack (run r0). The pins now lie on the span east of the row buffers, where the ingress is placed, and only ``core_clk`` stays at the centre of the edge, where it lies above the east column of row buffers. The strip then has to hold only the clock root and the wire from the pin, so it was cut from 100 um to 40 um.

Read channels. A channel holds the register bands of the two macros whose pin edges face it, 2 x 36 um. At 80 um that left 8 um, two cell rows, between the bands for the registers that then served both rows of a bank, and for the cells on the bank's read, ingress and write-back buses (about 380 nets in bank 0). The channels were widened to 120 um (run r2). The revised RTL gives every SRAM its own input registers, so no register is shared any more, but the buses still leave the bank through its channel.

Gaps. Cells placed in a 20 um gap between two stacked macros have their pins under the wires that pass between the banks. With cells in the gaps, global routing overflowed by 29,445 tracks, mostly in the gaps and around the stack (run r3). Blocking the gaps to cells and keeping the 4 um pin halo brought it to 22,453 (run r4). From release 1.3 on, a blocked gap that ends within 21 um of the core's edge is blocked up to the edge. The pocket left there, 20 x 13 um at the west edge, held four inverters 177 um from the nearest spare cell cluster that fits beside it (run r29).

Column gap. With the two columns 20 um apart, the buses of the west column had to run the whole channel to its east mouth. At 100 um they drop south through the gap, and the overflow fell from 22,453 to 9,356 tracks (run r5). On the revised RTL the same floorplan left 83 tracks over the adjusted capacity, with free tracks on every gcell edge, against 329 with the columns 20 um apart (runs r6b and r7).

Egress
~~~~~~

The egress is not fenced. A fence 600 um high west of the weight store, where the first plan drew the egress, made global routing overflow by 44,603 tracks around the mouth of the weight store's channel, with a routed setup estimate of -2.28 ns and 128 nets over their capacitance limit (run r14e), so it was dropped. On the netlist of run r14 the placer put the egress east of the middle, above the weight store (x 1239 to 1527, y 470 to 1279), and its outputs ran about 1 mm to the south pins and still met their 2.9 ns budget. On the netlist of run r15 the placer puts most of the egress registers beside the weight store (x 99 to 660, y 91 to 495). Either way the south outputs meet their budget, and the worst slack of the block lies on another path (see Layout results).

The MAC array takes the west half of the logic region. The placer lays its columns out along a curve by connectivity, from column 0 near the middle of the die to column 15 under the halo store, rather than in column order from west to east. The window's broadcast registers spread with them. Routing and timing close with this arrangement (run r15).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - north
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tready``, ``core_clk``, ``rst_n``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - 144
     - Metal4
   * - south
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``, ``scan_out[7:0]``
     - 76
     - Metal4
   * - west
     - ``west_halo_data[15:0]``, ``west_halo_tag[7:0]``, ``west_halo_valid``, ``west_credit[3:0]``
     - 29
     - Metal3
   * - east
     - ``east_halo_data[15:0]``, ``east_halo_tag[7:0]``, ``east_halo_valid``, ``east_credit[3:0]``
     - 29
     - Metal3

``core_clk`` is at the centre of the north edge, alone above the row buffers. The other 143 north pins are spread from x 1003 to x 1545 um, a pitch of about 3.8 um, and the 76 south pins from x 30 to x 740 um, west of the weight store, a pitch of about 9.5 um. Every east pin sits at the height, layer and width of its west partner (``east_halo_data[i]`` opposite ``west_halo_data[i]``, ``east_credit[i]`` opposite ``west_credit[i]``), from 30 um below the halo store down at a pitch of 2.52 um, so that two copies connect by abutment. All signals stay on Metal1 to Metal5.

Clocking
--------

``core_clk`` is the only clock, 155 MHz in functional mode and 25 MHz in scan shift on the same pin. One tree is built from the pin at the north centre, with a fanout of at most 8, which is the kit's Liberty limit. At every corner the insertion delay must be at most 3.0 ns over every register, clock gate and SRAM clock pin, and the skew at most 0.6 ns over the register and SRAM clock pins. A clock gate's own clock pin is left out of the skew, because it leads the registers behind it by its stage of the tree by design, and the gating check times its enable. Abutted copies close the halo timing against each other only under these bounds.

The stock tree builder clocks every register but the 58 west and east port registers, with leaves of at most 8 sinks within 100 um, from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` (an ``sg13g2_buf_2`` at the eleventh level took the slow insertion delay over 3.0 ns once the fill was in). The port registers get a branch of their own, described below. The table gives the project's clock check of run r27 (release 1.2), on the filled layout at sign-off's RC corners with every fill shape taken as a grounded wire. Run r21 of release 1.1, without the new clock gates, read 2.618, 1.680 and 1.169 ns of insertion delay and 0.396, 0.251 and 0.188 ns of skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - insertion delay, latest clock pin with the late derate
     - 3.0 ns
     - 2.694 ns
     - 1.716 ns
     - 1.156 ns
   * - skew over register and SRAM clock pins
     - 0.6 ns
     - 0.373 ns
     - 0.232 ns
     - 0.152 ns
   * - spread of the west and east port registers
     - 0.1 ns
     - 0.027 ns
     - 0.018 ns
     - 0.012 ns
   * - port registers against the mean of the other registers
     - none
     - +0.061 ns
     - +0.025 ns
     - +0.017 ns
   * - lead of the clock gates over their registers
     - none
     - 0.669 to 1.223 ns
     - 0.423 to 0.769 ns
     - 0.279 to 0.508 ns

Clock gates sit 0.67 to 1.22 ns earlier in the tree than the registers behind them, at the slow corner. Sign-off reports this as skew to the gate's clock pin, and the gating checks pass.

The west and east port registers of a copy must have matched clock arrival, within 0.1 ns of each other at every corner. Halo words go from the east port registers of one copy to the west port registers of the next, and credits go back the other way, so one of the two directions always captures on the register with the later clock. The port limits allow an external delay of 0, so each copy meets hold on its own, while the abutted pair could miss hold at the fast corner by the difference in arrival. The stock tree, built over all registers at once, left the two edges 0.123 ns apart at the slow corner (run r17), because nothing balanced them against each other. The port registers are therefore built as one group:

* Global placement holds each port register at the core edge in the row of its pin, so that the 29 registers of an edge form one cluster about 75 um tall beside their pins.
* The clock stage takes them off the tree before it is built. Afterwards one ``sg13g2_buf_16`` at the middle of the die, at the height of the halo pins, drives two mirrored chains of five ``sg13g2_buf_8``, about 150 um apart, to the two edges. Each chain ends in four ``sg13g2_buf_4`` leaves of at most 8 registers.
* The branch is tapped from a tree net within 400 um of its root. The nets are ranked by how close their arrival, plus the branch's own delay, comes to the mean arrival at the other registers, and the eight best are each timed while they carry the branch, because the tap's load moves the tree. The tree's levels lie about 0.2 ns apart, so an early branch takes up to six buffers ahead of its root while each brings it nearer the mean, and the taps are compared after that trim.

Both edges then see the same cells and wire lengths from the common point, so the spread is the spread within a cluster. In run r27 the port registers arrive 0.061 ns after the mean of the other registers at the slow corner, and the project's flat timing of cpe_pair meets hold between copies with 0.432 ns or more (section cpe_pair, Timing of the pair).

The SRAM clock pins hang on the tree, with no separate tree for the macros. Any skew between the SRAM clock and its read register comes straight out of the read margin, while the address and write paths into the SRAM have nearly 5 ns to spare. The clock stage therefore follows each SRAM's read data through any repair buffers to its read registers and puts the SRAM clock pin on the net, among those registers' leaves and the nets that drive them, whose clock arrives first and which has room under the fanout of 8. If none has room, it takes a leaf of the macro's input registers, which lie in the same band, and the stage stops if there is none. Before run r19 the stage followed the read data only one net deep, so that once repair had buffered the weight store's read data, its clock pins went to leaves of input registers that arrived 0.4 ns after the read registers, and routed setup fell to +0.04 ns. The net that takes an SRAM clock pin gets an ``sg13g2_buf_8`` driver, because the pin's load on a weaker driver made its leaves the latest of the tree.

Clock gates are ``sg13g2_slgcp_1`` behind ``cpe_clock_gate``, with ``scan_en`` on the test enable, so that every flip-flop shifts in scan mode. The kit marks the cell dont_use, so the wrapper instantiates it and synthesis keeps it. Each gate's enable is the load condition of its registers and comes from registers, never from a port. The 168 gates are listed in the table. In cpe_pair one balanced wire feeds both copies' ``core_clk`` pins.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - MAC array, products, accumulators and broadcast registers
     - 4, one per column group
     - a tap is in the group's pipeline, or the drain runs
   * - MAC array, shadow registers (3,072)
     - 4, one per column group
     - the capture at the last tap, and the 16 cycles of the drain
   * - requantization stages (bias, partial products, product, result)
     - 4, one per stage
     - the stage holds a column
   * - requantization parameter sets (next, bias, scale)
     - 3
     - the next set loads, the capture, the first drained column
   * - requantization parameter table
     - 64, one per entry
     - a configuration write to the entry
   * - pooling, previous column and even-row pair maxima
     - 2
     - a valid column, a valid odd column of a pooled row
   * - ingress skid entries
     - 3, one per entry
     - a beat is written to the entry
   * - layer configuration of the sequencer
     - 4, one per layer
     - the check walks the layer
   * - row-buffer staging and egress entries
     - 32 and 48
     - a write to the column or entry

No port register of any edge, no register of the halo receiver or transmitter and no register that shares a leaf with an SRAM clock pin is gated. A gated credit register would hold its last 1, and a gate on the port branch would add its delay to the spread of the west and east port registers. A gated SRAM clock would make the macro perform each access at the next access's edge. The clock stage therefore traces every SRAM clock pin back to ``core_clk`` and stops at anything but a buffer. SRAM power is saved with the chip enables, which select an SRAM only on a read or write whose word is used.

A gate leads its registers by its stage of the tree, and the enable of each gate is timed against that earlier edge by sign-off's gating check. The tree splits near the root at the gates, so the 5% derates act on more uncommon clock, and hold repair at the fast corner works within the frozen outline. Scan chains take each clock group whole, in the serpentine order of its first register, so that few shift paths cross from one branch to another.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through ``cpe_reset_sync``, a two-stage synchronizer, so the macro leaves reset on the second rising edge of ``core_clk`` after ``rst_n`` rises. The minimum length is 2 cycles of ``core_clk``. The registers clear as soon as ``rst_n`` falls, and the two cycles make sure that the neighbours and the DMA see the cleared port registers at a clock edge before the release. There is one clock, so no transfer crosses clock domains.

In scan mode ``scan_mode`` bypasses the synchronizer, so that the tester controls the reset directly. ``rst_n`` then reaches the reset pin of every register through the bypass and the reset buffer tree, which is about 5 ns deep. What a reset does at the ports is specified in the interface specification, section Reset.

``rst_n`` has no port budget. The constraints treat it as an asynchronous input and bound it in each mode file, as below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Bound on ``rst_n``
     - Reaches
     - Hold and removal
   * - func
     - ``set_max_delay 3.0``
     - the two registers of ``cpe_reset_sync``
     - cut
   * - shift
     - ``set_max_delay 20.0``
     - every register, through the bypass
     - cut

In functional mode the bound is the time that a north input has for its wire to the first register, 6.45 - 3.2 - 0.2 = 3.05 ns, rounded down. The reset tree behind the synchronizer is timed as an ordinary path from its second stage, with recovery and removal at every register. In scan shift the 3.0 ns bound cannot hold, since the path runs through the whole reset tree. With 3.0 ns in both modes, recovery in shift missed by 3.58 ns on 23,236 of 23,332 registers (run r11). The shift bound is half the 40 ns period, which leaves the other half to the tester.

The detailed placement stage builds the reset tree behind the synchronizer by plan, before any repair. It clusters the reset pins by location into groups of at most 8, the Liberty fanout limit, places a buffer at each cluster's centre, sizes it from ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` by its load (a leaf of eight reset pins, 0.045 to 0.06 pF, takes ``sg13g2_buf_2`` at a slew of about 0.2 ns at the slow corner), and repeats up to the synchronizer, so that every register is the same number of levels down (eight in run r24). Repair then leaves the tree alone. Before, repair built the tree for slew and left a chain of 33 buffers to the farthest registers, with 0.65 ns of recovery at the slow corner. The planned tree keeps 3.05 ns of recovery and 0.81 ns of removal at their worst corners (run r35).

Hold and removal from ``rst_n`` are cut in both modes. In functional mode the chip asserts and releases ``rst_n`` at any time, the assertion needs no clock and the synchronizer retimes the release, so no fixed relation to ``core_clk`` exists to check. In scan shift the tester changes ``rst_n`` only between loads, so no shift edge comes near the change. Timing ``rst_n`` against the clock for setup with its hold cut was rejected by sign-off as a port without a hold check (run r10), so the bound is a maximum delay alone.

Test
----

Every flip-flop is a scan flip-flop. They form 8 chains of equal length, within one flip-flop, of about 2,908 flip-flops each, the spare flip-flops included (section Spare cells). A chain is stitched by placement from its ``scan_in`` pin at the north edge to its ``scan_out`` pin at the south edge, and no chain ends on the first stage of a synchronizer. One load takes about 2,908 cycles at 40 ns, which is 116 us. ``scan_en`` has its own buffer tree.

Spare cells
-----------

Release 1.3 puts spare cells into the base layers, so that a late fix can be made in the metal masks alone. The RTL, the clock, the outline, the pins and the function of release 1.2 stay as they are, and only the layout changes. The spare stage (``flow/spares.tcl``) runs after the first global placement and before the chains are stitched. Its settings are in ``flow/settings.tcl``, and the mix there (``spare_mix``) is the one list that the stage, the check and the hand-off list read.

Grid
~~~~

A cluster at every point of a square grid of pitch ``p`` leaves no point of the open core farther than ``p / sqrt(2)`` from a cluster's centre. A pitch of about 200 um over the whole core gives at most 141 um, and about 150 um over the control units gives 106 um, because control fixes land there and their new nets must stay short. The core of 1569.6 x 3152.5 um takes 8 x 16 points at 196.2 x 197.0 um.

The regions of the control units are found from the placed registers. The core is cut into 10 x 21 tiles of 157.0 x 150.1 um, and a tile belongs to a unit's region when it holds at least 2% of that unit's registers after global placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Tiles of its region
   * - ``u_sequencer``
     - 1,263
     - 14
   * - ``u_ingress``
     - 685
     - 13
   * - ``u_requant``
     - 4,789
     - 20
   * - ``u_egress``
     - 3,209
     - 19

The 61 control tiles take a cluster at their centres, and every coarse point outside them takes one too. A cluster keeps 5 um from macros with their halos, from placement blockages, from the SRAM register fences, from the halo port registers and from other clusters. A point without room moves to the nearest place that fits, unless a cluster already stands within 150 um of that place. Every fourth row is then sampled every 15 um, and the farthest sample takes a cluster of its own until every sample lies within 140 um of a cluster's centre. That keeps 10 um of the check's limit of 150 um for the sampling.

Run r29 placed 151 clusters: 61 on control tiles, 86 on the coarse grid and 4 for the reach. Of the grid points, 26 fell on keep-outs and moved, and 8 of them were dropped beside a cluster.

Each cluster is three rows tall (11.34 um) and 33.12 um wide, its cells taken widest first into the row with the least width used. It stands FIRM on legal sites from the start, so that every later legalization moves the logic around it and never a spare cell.

Mix
~~~

The gates follow the design's own cell use in synthesis, where ``sg13g2_a22oi_1`` (14,980), ``sg13g2_inv_1`` (11,476), ``sg13g2_o21ai_1`` (9,173), ``sg13g2_nand2_1`` (9,082), ``sg13g2_a21oi_1`` (7,021), ``sg13g2_nor2_1`` (6,360), ``sg13g2_xnor2_1`` (6,104) and ``sg13g2_xor2_1`` (5,244) lead. A change of the size of the drill (top-code flags of each layer in the ``PASS_DONE`` status beat) needs eight flip-flops and a few tens of gates, mostly compares and their AND and OR trees, so NAND2, NOR2 and the inverter come three to a cluster and the 4-input NAND two, beside one MUX2 for a select and one XOR2 and XNOR2 for a compare. The buffers drive the long nets of a change, because an x1 spare allows about 0.3 pF. The drill's binding (run r30, *Metal-only changes of cpe_stripe*) took one buffer for each gate, so each cluster holds two BUF_4 and one BUF_8, as the first plan had it, where run r29 had one BUF_4. The flip-flops are the design's scan type, so that a fix finds them on the tree and on a chain already.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - um2 in a cluster
     - In the copy (run r30)
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.0
     - 302
   * - ``sg13g2_nand2_1``
     - 3
     - 21.8
     - 453
   * - ``sg13g2_nor2_1``
     - 3
     - 21.8
     - 453
   * - ``sg13g2_inv_1``
     - 3
     - 16.3
     - 453
   * - ``sg13g2_a22oi_1``
     - 2
     - 21.8
     - 302
   * - ``sg13g2_nand4_1``
     - 2
     - 21.8
     - 302
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nor3_1``
     - 1 each
     - 9.1 each
     - 151 each
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
     - 151
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 14.5 each
     - 151 each
   * - ``sg13g2_buf_4``
     - 2
     - 29.0
     - 302
   * - ``sg13g2_buf_8``
     - 1
     - 23.6
     - 151
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - 7.3 each
     - 151 each
   * - **cluster**
     - **26**
     - **371.9**
     - **3,926 cells**

Connections and names
~~~~~~~~~~~~~~~~~~~~~

Spare gates and tie cells are dont_touch, with every input on the cluster's tie-low net and no net on their outputs, so repair never sizes, moves or uses them. The tie nets are dont_touch too and keep their fanout, which the timer does not check on a constant net. Spare flip-flops are free of dont_touch, because it stops the tree builder. Their ``D`` is tied low, ``RESET_B`` is tied high by the cluster's tie-high cell, ``SCE`` is on ``scan_en``, and ``CLK`` is on the ungated root net of ``core_clk`` before the tree is built, so that the tree builder balances them with the registers. The stitch stage takes them into the chain of their band like any register (between 32 and 46 in each chain of run r29). While the block is routed, Metal2 is blocked over the Metal1 shape of each spare output that lies farthest from the cell's inputs, because the router gives an unconnected pin no way in and may run a wire right over it. The blockages are taken out before the layout is written, so the released DEF holds none and a change finds the room free.

Every spare cell is named ``spare_<row>_<col>_<type>_<n>``, where ``<row>`` and ``<col>`` give the cluster's south-west corner in 10 um steps north and east of the die's origin, ``<type>`` is the master without ``sg13g2_`` and ``<n>`` counts from 0 within the cluster. The tie nets are ``spare_<row>_<col>_low`` and ``spare_<row>_<col>_high``. The check, the change flow and the hand-off list find clusters and cells by this pattern.

Results
~~~~~~~

``make check-spares`` reads the final DEF of run r29 and finds every cluster complete, every spare input tied and output open, and every spare flip-flop tied, clocked from the tree, enabled by ``scan_en`` and on a chain. ``make check-spares-bad`` opens a spare input, removes a spare cell and takes a spare flip-flop off its chain in a copy of the DEF, and the check fails on all three.

Sign-off's slack and electrical checks pass on the layout of run r29 (``signoff run --only slack,electrical``), and the project's clock, scan, floorplan and utilization checks pass on it. The spare flip-flops add 302 clock sinks, and skew at the slow corner rises by 0.030 ns. Setup at the slow corner loses 0.022 ns against release 1.2 and ends on an egress path (``u_egress.read_pointer[5]`` to ``m_axis_tdata[22]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2 (run r27)
     - Run r29
   * - clusters
     -
     - none
     - 151
   * - spare cells, area
     -
     - none
     - 3,775 cells, 53,973 um2
   * - share of the core (4,948,195 um2)
     -
     - none
     - 1.09%
   * - utilization of the core, routed, with spare cells
     - 64 to 68%
     - 66.6%
     - 67.72%
   * - utilization of the core, routed, without spare cells
     - 64 to 68%
     - 66.6%
     - 66.63%
   * - farthest placed cell from a cluster's centre
     - 150 um
     - none
     - 139.4 um
   * - scan chains
     - 8, within one flip-flop
     - 2,870 each
     - 2,907 and 2,908
   * - setup slack, func, slow, sign-off
     - at least 0
     - +0.291 ns
     - +0.269 ns
   * - hold slack, fast, sign-off
     - at least 0
     - +0.046 ns
     - +0.050 ns
   * - insertion delay, slow, typical, fast
     - 3.0 ns
     - 2.694, 1.716, 1.156 ns
     - 2.662, 1.705, 1.152 ns
   * - skew, slow, typical, fast
     - 0.6 ns
     - 0.373, 0.232, 0.152 ns
     - 0.403, 0.251, 0.156 ns

Power
-----

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The specification limits the power of one copy on the bench's workload (one layer, ``Cin`` 32 to 8 over 20 rows, about 5,950 cycles with the MAC array busy in 5,760) to 170 mW at the typical corner. Release 1.1 took 202.7 mW, of which 95.4 mW went to flip-flop clock pins and 39.8 mW to the clock tree. Most of it came from registers that take the clock in every cycle while their data changes a few times per output row.

Each gated group is budgeted by how often its data changes on the workload, not by its flop count. A flip-flop of ``sg13g2_sdfrbpq_1`` takes about 6.65 uW at its clock pin when clocked in every cycle, so a gate saves that figure times the share of cycles in which it is shut. The table gives the budget from the power report of release 1.1. The leaf buffers behind a gate stop with it and save about a third as much again.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock pin power, 1.1
     - Data changes
     - Budgeted saving
   * - MAC shadows
     - 3,072
     - 19.4 mW
     - 17 of 288 cycles
     - 18.2 mW
   * - requantization stages
     - 1,544
     - 10.0 mW
     - 16 of 288 cycles
     - 9.5 mW
   * - requantization parameter sets
     - 640
     - 4.2 mW
     - 10 of 288 cycles
     - 4.0 mW
   * - pooling registers
     - 576
     - 3.8 mW
     - 16 of 288 cycles or fewer
     - 3.6 mW
   * - ingress skid entries
     - 390
     - 2.1 mW
     - one entry in three at each beat
     - 2.0 mW
   * - layer configuration
     - 352
     - 2.3 mW
     - a few cycles per pass
     - 2.3 mW
   * - total
     - 6,574
     - 41.8 mW
     -
     - 39.6 mW, and about 13 mW in the tree

The activation window and weight registers change in every busy cycle, the broadcast registers of the array were gated already, and the port, SRAM and halo registers stay free, so the rest of the 44 mW of register power outside the array is not budgeted. The budget brings the copy to about 150 mW, 20 mW under the limit.

Release 1.2 takes 151.8 mW on the workload (run r27). With each logic cell counted in the unit whose registers it reaches, the MAC array takes 88.6 mW of it, the row buffers 8.2 mW, the weight store 6.7 mW and the sequencer 6.1 mW (run a1). The clock tree takes 28.0 mW and serves every unit. The README's power section gives the whole table.

Power grid
~~~~~~~~~~

The grid has three parts:

* Metal1 follow-pins on every cell row,
* vertical TopMetal1 straps, which are the macro's ``VDD`` and ``VSS`` pins,
* horizontal Metal5 straps over every SRAM, crossing its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.

TopMetal2 belongs to the chip. Its straps are assumed to cross the TopMetal1 pins at the pitch given in the integration notes, and those crossings are the power sources of cpe_stripe in sign-off. No TopMetal1 strap lies within half a spacing of the west or east edge, so that two abutted copies stay DRC clean across their boundary.

The static IR drop is held to 2.5% of the supply in cpe_stripe (30 mV) and 0.5% in the TopMetal2 grid of cpe_pair (6 mV), 3% together, because the drops of the two levels add. Both figures are taken from the typical supply of 1.2 V, because sign-off's drop check runs at the typical corner.

Every strap and via must carry no more than the DC current density that the technology LEF gives. Sign-off does not judge current density, so the project's own script checks it from the drop analysis.

.. list-table::
   :header-rows: 1

   * - Layer
     - DC current limit in the technology LEF
   * - Metal1
     - 1 mA/um of width
   * - Metal2 to Metal5
     - 2 mA/um of width
   * - TopMetal1
     - 15 mA/um of width
   * - TopMetal2
     - 16 mA/um of width
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.4, 1.4 and 10 in the LEF's unit for cuts

A TopMetal1 strap 4 um wide may carry 60 mA, so the 21 ``VDD`` straps of a copy can carry more than 1 A together. The drop analysis gives the real current of every segment of its grid, and the script judges each against its limit. The analysis builds its grid from the supply wires and vias joined with every supply pin of the cells and SRAMs, so a segment may run inside a cell's rail or finger, cross from one shape into another, or lie inside an SRAM's Metal4 supply pin. The script therefore matches each segment to the widest shape of the net that holds both its ends, or cuts it into stretches over several shapes and takes the narrowest, and fails on any segment that lies on no metal of the net. An SRAM's supply pins are the macro's own metal, but drawn on Metal4, so they are judged against the Metal4 limit with the pin's width. The stripe's analysis feeds its grid at the TopMetal1 pins, so TopMetal1 and the TopMetal2 grid are judged on the pair's analysis (check-current-pair).

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
   * - func
     - 0
     - 0
     - 6.45 ns (155 MHz)
   * - shift
     - 1
     - 1
     - 40 ns (25 MHz)

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Checks
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - Liberty view only
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold

The kit's fast SRAM views are characterized at -55 C, while its fast standard cells are at -40 C. The fast corner pairs them as they are.

Layout results
--------------

The figures below come from the release sign-off of run r27 in runs/ (release 1.2), on the gated and filled layout of run r25 rebuilt from a clean checkout, which passes every check of the sign-off command with ``--release`` (SIGNOFF PASS). Sign-off's slack is that of the layout without its fill, since its extraction does not read the database's fill, and the project's timing with the fill is given beside it. Runs r16, r18 and r20 (release 1.0) and r22 (release 1.1) are given for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run r15, sign-off r16
     - Run r17, sign-off r18
     - Run r19, sign-off r20
     - Run r21, sign-off r22
     - Run r25, sign-off r27
   * - die
     - within 7 mm2, height twice width
     - 1574.4 x 3148.8 um, 4.96 mm2
     - 1588.8 x 3177.6 um, 5.05 mm2
     - 1588.8 x 3177.6 um, 5.05 mm2
     - 1588.8 x 3177.6 um, 5.05 mm2
     - 1588.8 x 3177.6 um, 5.05 mm2
   * - utilization of the core, routed
     - 66%
     - 67.2%
     - 65.8%
     - 65.5%
     - 66.5%
     - 66.6%
   * - cells
     - at most 210,000 synthesized
     - 122,034 synthesized, 146,004 placed
     - 122,034 synthesized, 144,394 placed
     - 122,034 synthesized, 144,180 placed
     - 122,034 synthesized, 147,776 placed
     - 118,186 synthesized, 143,961 placed
   * - setup slack, func, slow
     - at least 0
     - +0.050 ns
     - +0.198 ns
     - +0.106 ns
     - +0.321 ns, +0.106 ns with the fill
     - +0.291 ns, +0.109 ns with the fill
   * - hold slack
     - at least 0
     - +0.068 ns
     - +0.063 ns
     - +0.055 ns
     - +0.049 ns, +0.088 ns with the fill
     - +0.046 ns, +0.080 ns with the fill
   * - power on the workload, typical
     -
     - 201.8 mW
     - 199.4 mW
     - 199.6 mW
     - 202.7 mW
     - 151.8 mW (limit 170 mW)
   * - static drop over the TopMetal1 pins
     - 2.5%
     - 0.133%
     - 0.115%
     - 0.103%
     - 0.087%
     - 0.105%
   * - DRC and LVS
     - clean
     - clean, main and extra rules
     - clean, main and extra rules
     - clean, main deck (extra rules not run in a release)
     - clean, main deck in the release and main and extra rules in run r21, with the fill
     - clean, main deck in the release, with the fill
   * - router and antenna violations
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0

The clock figures are given in Clocking. In run r15 the worst setup path ran from ``u_rowbuf.drain_lane[1]`` through the write-back multiplexer into ``u_rowbuf.g_bank[0].g_sram[2].input_write_data[29]``, an input register of the lower SRAM in the west column of bank 0, which the flow read 0.06 ns better than sign-off (+0.110 ns against +0.050 ns). The larger core of run r17 gave the placer room, and setup rose to +0.198 ns. Run r19 held the port registers at their pins, which moved the placement, and its ECO repairs at sign-off's RC corners (section Parasitics and views), so setup ends at +0.106 ns. Run r21 fills the layout in every round of the ECO and repairs on the filled extraction, so its setup with the fill ends at +0.106 ns, and without the fill, as sign-off reads it, at +0.321 ns. Its worst path with the fill is a product of the MAC array, 22 stages of multiplier logic from ``activation_broadcast[0]``. Run r25 adds the clock gates, the planned reset tree and the trimmed fill, and ends at +0.109 ns of setup with the fill and +0.291 ns without it.

Parasitics and views
~~~~~~~~~~~~~~~~~~~~

The flow extracts the routed wires with the kit's extraction rules and the kit's via resistances, the same as sign-off. The via resistances are 22 ohm a cut for contacts, 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. The flow also reads the flow platform's technology, cell and SRAM LEF views and its Liberty views wherever the platform has them, and the kit's views elsewhere, because sign-off reads those. Each of these was found from a path that the flow passed and sign-off failed. With generic extraction rules and vias of 2 ohm the flow read a write-back path 0.31 ns better than sign-off did, on weak cells that drive long wires (run r12). With the kit's newer Liberty revision it still passed a path that sign-off missed by 0.025 ns (run r13). With the kit's technology LEF, whose TopMetal1 via rule and track pitch differ from the platform's, sign-off could not read the flow's DEF at all (run r9). Since run r14 the flow and sign-off agree within 0.06 ns at nominal RC.

Sign-off extracts once with the kit's rules and times the slow corner at max RC and the fast corner at min RC, by scaling every capacitance 12% up or down. The flow's repairs up to detailed routing work at nominal RC, and in run r19 routing left +0.20 ns of setup there while sign-off's slow corner read -0.045 ns on a rebuffered write-data net of the row buffers. The ECO stage therefore reads the nominal extraction with each corner's capacitance scaled as sign-off does, judges setup and hold there, and repairs and routes again when either is short (run r19: -0.054 ns before, +0.11 ns setup and +0.06 ns hold after, and sign-off's slack check passes). Each hand-off view and its SPEF are made at the same scaled RC. The platform's view of the 256x64 SRAM gives ``A_DOUT`` its capacitance limit as ``"6.4e-14"`` in a pF library, which the timer read as zero, so repair buffered the weight store's read data until run r21. Every timing script now reads a build copy of that view with 0.064 pF. The views and the project's timing checks also read the platform's standard-cell Liberty, as the flow and sign-off do. With the kit's own copy, which is slower, one requantizer path read -0.171 ns in the views' timing and +0.112 ns with the platform's copy on the same parasitics.

Metal fill
~~~~~~~~~~

Most of the kit's 800 um density windows lie wholly inside a copy, and the copy's own metal covers only 11 to 16% of Metal2 to Metal5, so the block carries its own fill, in the database where the extraction sees it and where each ECO round judges timing with it. Each round removes the fill, edits and routes, fills Metal1 to Metal5 and TopMetal1 afresh with ``density_fill`` and the rules in ``flow/fill_rules.json``, trims the fill to the keep-outs, and writes the database before it extracts. The shapes run from 5 x 5 um down to 1 x 1 um at the kit's least spacings, 0.42 um to other fill and to drawn metal on Metal1 to Metal4 (MFil.b, MFil.c), 1.5 um between pieces on Metal5 to keep its windows well under 75%, and 3 um on TopMetal1 (TM1Fil.b, TM1Fil.c). A fill shape that crosses a keep-out or the edge clearance is cut down to the largest rectangles outside it, each at least the layer's smallest fill shape on both sides (1 um, or 5 um on TopMetal1) and kept apart by the layer's fill spacing, because pieces that touched would merge into one polygon with necks under the width rule. Activ and GatPoly fill, which no extraction reads, are added to the GDS alone in the kit's pattern. TopMetal2 is the chip's and gets none.

Each layer keeps its fill-to-metal spacing from the die's edges, because a neighbour's metal may reach its own edge: 0.42 um on Metal1 to Metal5, 3 um on TopMetal1, so that the fill of two abutted copies lies 6 um apart, and 1.5 um on Activ and GatPoly (AFil.i). Pins keep 2 um on their own layer for the chip's wires, and SRAMs 1 um on the layers that they draw.

Fill is timed as grounded wires. The router's extraction counts a fill square beside a net at under half of what a grounded square adds, and not at all above or below it, so each timing extraction of the filled layout turns the fill into wires of a ground net of its own. Grounded fill is the largest load that fill can add and bounds setup. Fill can slow the capturing clock branch as well as the data, so hold is taken as the worse of the layout with and without fill. In run r21 the fill adds 13.1% to the wire capacitance and takes 0.15 ns of setup at the slow corner, and hold binds without the fill.

Hand-off views
--------------

``make handoff`` writes the views of cpe_stripe from the routed and repaired database to ``build/views/``. The files and their figures are listed in *Integration of cpe_stripe*, section Hand-off views.

Each Liberty view is written in a session of its own, with the cells and SRAMs of its corner alone, because a session with several corners loaded gives every view the slow corner's clock-to-output. The views are written from ``constraints/views.sdc`` on propagated clocks and extracted wires. It sets no driving cell on ``core_clk``, because the view would count that cell into every arc while the top times its own driver again. It also leaves out uncertainty, derates and the port budgets, which the top applies itself. Every arc of a view therefore contains the copy's own clock tree, about 2.2 ns at the slow corner. The project's Liberty check compares every port of each view with flat timing of the routed netlist.

The abstract closes every layer that the block uses, Metal1 to Metal5, over the whole outline. Each signal pin is cut out of the obstruction on its own layer, grown by that layer's minimum spacing, and the via layers above and below the pin stay closed. A wire of the top therefore reaches a pin only in the pin's layer and straight from outside the block, and it cannot land beside the block's own wire and leave a notch. The TopMetal1 straps are the ``VDD`` and ``VSS`` pins, and TopMetal1 also carries the block's fill, so TopMetal1 is closed from 1.36 um inside the edges with each strap cut out with a ring of 1.64 um. The inset keeps the power grid of cpe_pair's rows below the copies, and the block's TopMetal1 fill keeps 3 um from its edges, so none of it lies outside the obstruction. The first abstract closed Metal4 up to the sides of each pin, and the pair's north wires then broke Metal4 spacing at the pins of u_stripe0 (run p1).

cpe_pair
--------

cpe_pair holds two copies, u_stripe0 in the west and u_stripe1 in the east, as macros taken from their hand-off views. It is the level at which you check the abutment and the halo timing, and it stands in for one pair of the NPU's row of four. The figures below are those of run p1.

Floorplan of the pair
~~~~~~~~~~~~~~~~~~~~~

Both copies are placed in R0 and abut at x 1672.8 um, so that every east halo pin of u_stripe0 lies on its west partner on u_stripe1. Around them a margin of cell rows, 48 um at the west and east and 49.14 um at the north and south, holds the pair's own cells, and outside the core a band of 36 um holds the supply ring. The margins are whole numbers of tracks, so that the copies' pins stay on the pair's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place (um)
   * - die
     - 3345.6 x 3348.12
   * - core
     - (36.0, 37.8) to (3309.6, 3311.28)
   * - u_stripe0
     - (84.0, 85.26) to (1672.8, 3262.86)
   * - u_stripe1
     - (1672.8, 85.26) to (3261.6, 3262.86)
   * - clock buffer
     - (1673.04, 3287.43), midway between the two ``core_clk`` pins

Each port of the pair sits on the die edge opposite the copy pins that it reaches. A port that reaches both copies, such as ``core_clk``, ``scan_en`` and ``scan_mode``, sits midway between their pins. The north edge carries both ingress streams, the clock, the resets and ``scan_in[15:0]``, the south edge both egress streams and ``scan_out[15:0]``, and the outer west and east edges the halo ports of u_stripe0 and u_stripe1. Each of the 492 ports that switch has an ``sg13g2_buf_4`` placed midway between the port and its copy pins. ``scan_en`` and ``scan_mode`` are held constant in each mode and get no buffer.

Abutment
~~~~~~~~

The 29 halo and credit nets between the copies are closed by abutment and need no routing. The router gives them no wire, so the routing stage adds one Metal3 wire to each, from the centre of one pin to the centre of its partner and inside both pin shapes. The wire adds no metal, but it gives the net resistance and capacitance, so that extraction and sign-off annotate it. The project's pair check confirms that every east halo pin of u_stripe0 meets its partner at the same height, layer and width.

Clock feed
~~~~~~~~~~

One ``sg13g2_buf_16`` at the centre of the north margin drives both copies' ``core_clk`` pins over two wires of the same length. It also serves as the port's buffer and is kept from repair. At the slow corner the clock reaches both pins 0.209 to 0.233 ns after the port, the same for both copies within about 1 ps, so neither copy leads the other.

Power grid of the pair
~~~~~~~~~~~~~~~~~~~~~~

The pair's grid stands in for the chip's. Horizontal TopMetal2 straps 10 um wide cross the copies' TopMetal1 pins and are joined to them by vias. A ``VDD`` strap lies every 60 um, with a ``VSS`` strap 30 um above each, so that neighbouring straps are 20 um apart and keep the kit's TopMetal2 spacing (TM2.bR) by far. Sign-off reads a drop of 0.478% in this grid against its 0.5% (run p3); at 80 um it read 0.59% (run p2). A ring of TopMetal2 and TopMetal1, 10 um wide, runs in the outer band, and the margin rows take Metal1 follow-pins and TopMetal1 straps 4 um wide every 40 um, which stay off the copies. The drop analysis feeds every TopMetal2 strap at both ends, at the west and east edges of the pair, as the integration notes require of the chip. The pitch is derived in *Integration of cpe_stripe*, section Power.

Timing of the pair
~~~~~~~~~~~~~~~~~~

The halo hop from the east port register of u_stripe0 to the west port register of u_stripe1, and the credits back, run through the copies' clock trees on both sides. Sign-off times the pair through the Liberty views. Every arc of a view contains the copy's tree, about 2.2 ns at the slow corner, so the pair's port budgets cannot count from the ``core_clk`` pin, and the copies' registers, from which the budgets count inside a copy, lie inside the views where the pair's constraints cannot reach them. The pair's constraints therefore time the ports against a virtual clock ``core_clk`` whose source latency is the clock's arrival at the copies' ``core_clk`` pins plus the copies' mean register arrival at the corner being timed, derated early by 0.95 and late by 1.05 as the copies' own trees are. Each view's session records the mean register arrival beside the view (2.335 ns slow, 1.506 ns typical and 1.023 ns fast in run r27), and the pair's layout times its clock feed at each corner after routing (0.228 to 0.252 ns at slow). A missing feed stops the constraints, and only the pair's stages before its layout take it as 0. The clock on the pin is named ``core_clk_pin``. This is the clock that the NPU's own tree must give the copies' neighbours (*Integration of cpe_stripe*, section Clock). Until run r19 the budgets counted from the pin, ``s1_axis_tready`` read 0.76 ns late and ``scan_in`` 1.66 ns short of hold, and both misses stood in ``signoff/pending``. Sign-off's slack check of the pair passes with +0.359 ns of setup and +0.146 ns of hold (run p7).

Two project checks time the pair as well, each in one session for each mode and corner, and fail on negative slack. ``make check-halo`` times the 29 hops between the copies through the views of the corner and fails on a hop that is missing or unconstrained. ``make pair-flat-timing`` reads both copies' routed netlists and filled parasitics and the pair's own into one flat session. Worst slack in ns, run r27:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup and hold
     - Typical, setup and hold
     - Fast, setup and hold
   * - func, flat
     - 0.109, 0.278
     - 1.335, 0.161
     - 1.884, 0.080
   * - shift, flat
     - 14.584, 0.278
     - 16.553, 0.161
     - 17.649, 0.080

.. list-table::
   :header-rows: 1

   * - Halo hop, func
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - east data, u_stripe0 to u_stripe1, flat
     - 3.935
     - 1.123
     - 0.432
   * - west credits, u_stripe1 to u_stripe0, flat
     - 4.157
     - 1.158
     - 0.443
   * - halo data, tag and valid, through the views
     - 4.088
     - 1.276
     - 0.499
   * - credits, through the views
     - 4.311
     - 1.313
     - 0.510

The views read the hop hold 65 to 155 ps better than flat timing, because flat timing derates each copy's own tree early and late while a view carries it as one arc. Both hold with more than 0.4 ns at the fast corner. Setup leaves more than half the period on both hops.

Verification
------------

The reference model comes before the RTL, and the self-checking testbench is written from the interface specification without reading the RTL. The testbench reads cases that the model generates into tests/cases/. One of its runs is the sustained workload that measures ``row_cycles`` and gives the activity for power. The credit and hop rules of the halo link, and the capture of the halo transmitter, are proved with SBY, in short properties strengthened with auxiliary invariants. Each level is signed off in both modes. The project's own scripts cover the scan shift through every chain, a four-state simulation of reset, the flat timing of cpe_pair, insertion delay, skew, utilization, pin placement, current density, the Liberty views against flat timing, and the abutted pair. The findings of the design review and the tests that cover them are listed in *Design review of cpe_stripe*.

Four-lane derivative
--------------------

cpe_stripe_l4 is cpe_stripe with four output-channel lanes, hardened as a macro of its own for a smaller vision microcontroller of the same family. Its NPU abuts four copies as cpe_stripe's does, and two abutted copies form cpe_pair_l4 (u_stripe0 west, u_stripe1 east). The derivative keeps cpe_stripe's ports, pins, clock, modes, reset, halo link and eleven SRAMs, and every requirement and limit of cpe_stripe applies to it. Its function is bit-exact to the reference model run with ``LANES`` = 4. What changes with the lane count is given below, and what you see at its ports in *Interface of cpe_stripe*, section Four-lane derivative.

Build options
~~~~~~~~~~~~~

Both macros are built from one set of RTL. Three build options, whose defaults give cpe_stripe and cpe_pair as released, select the derivative. The derivative's design files, ``designs/cpe_stripe_l4.json`` and ``designs/cpe_pair_l4.json``, define them as below, and ``make LEVEL=cpe_stripe_l4`` builds the derivative in ``build/l4/``.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Derivative
     - Sets
   * - ``CPE_LANES``
     - 8 (``rtl/cpe_config.svh``)
     - 4
     - ``LANES`` in ``cpe_pkg``, from which every count of lanes and groups and the width of every group and tap-word field derive
   * - ``CPE_L4_NAMES``
     - undefined
     - defined
     - the module names ``cpe_stripe_l4`` and ``cpe_pair_l4`` in the RTL, and the copies' module in the pair
   * - ``CPE_STRIPE_TOP``, ``CPE_PAIR_TOP``
     - ``cpe_stripe``, ``cpe_pair``
     - ``cpe_stripe_l4``, ``cpe_pair_l4``
     - the module under test of each testbench and of the project's netlist simulations

The RTL spells both names of each module in its declaration, because sign-off finds a macro's module, and the copy that each mutant changes, by its name in the source text. Define ``CPE_L4_NAMES`` and the two bench options together, or the bench names a module that the RTL does not declare and fails to elaborate.

The derivative's modules carry their own names in the netlist and in every view, so that one library can hold both macros. ``LANES`` can be 4 or 8 only, because a tap word must fill an SRAM row or half of one for a ``WEIGHTS`` beat to write whole rows, and the weight store stops elaboration at any other value. Every edit made for the derivative must fold to the released logic at ``LANES`` = 8, so the 8-lane netlist stays the release's. The reference model and the case generator no longer read ``cpe_pkg``. They take the lane count as an option (``--lanes 4``, default 8).

Weight store of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight store keeps its two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and its 4 KiB, which hold 1024 tap words of four lanes (32 bits). Two 512x32 SRAMs would hold the same words in a narrower strip, but the kit's slow view gives them 6.38 to 6.52 ns from clock to read data, more than the period leaves, against 5.15 to 5.29 ns for the 256x64.

A ``WEIGHTS`` beat writes row ``k`` of both SRAMs whole, as at 8 lanes, and ``k`` counts up by one a beat. At 4 lanes the beat carries words ``4k`` to ``4k + 3``, word ``4k + j`` in bits ``32j + 31:32j``. SRAM 0 takes beat bits 63:0 (words ``4k`` and ``4k + 1``) and SRAM 1 bits 127:64 (words ``4k + 2`` and ``4k + 3``). The ingress, its beat count and the SRAM wrapper therefore stay as they are, and no bit mask is used. A masked write of half a row would add 128 SRAM inputs, each needing up to 1.05 ns of hold at the slow corner.

The array reads one tap word a cycle with a 10-bit word address ``a``. Bit ``a[1]`` selects the SRAM and ``a[9:2]`` the row, and ``a[0]`` selects the half of the 64-bit row, bits 31:0 for 0 and 63:32 for 1. The half is chosen after the read register, which stays at the SRAM pins with nothing between, so the read path keeps the budget in Timing budget. ``a[0]`` is delayed with the SRAM select to meet the read data three cycles later.

.. list-table::
   :header-rows: 1

   * - Item
     - 8 lanes
     - 4 lanes
   * - tap words
     - 512 of 64 bits
     - 1024 of 32 bits
   * - word address
     - 9 bits
     - 10 bits
   * - SRAM
     - ``a[0]``
     - ``a[1]``
   * - row
     - ``a[8:1]``
     - ``a[9:2]``
   * - part of the row
     - all 64 bits
     - bits 31:0 if ``a[0]`` = 0, bits 63:32 if ``a[0]`` = 1
   * - words in a ``WEIGHTS`` beat
     - ``2k`` and ``2k + 1``
     - ``4k`` to ``4k + 3``

Words ``4k`` and ``4k + 1`` lie in one row of SRAM 0, so at 4 lanes the array often reads one SRAM in two cycles in a row, each time as a read of its own. Each SRAM has its own enable and address register, as at 8 lanes, so the order of reads is free.

Capacity of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Layer ``l`` has ``G_l = ceil(Cout_l / 4)`` groups, up to 16 at ``Cout_l`` = 64, and its last group has ``Cout_l - 4 x (G_l - 1)`` lanes, from 1 to 4. Parameter entries and write-back words step by 4 a group. The layer uses ``9 x Cin_l x G_l`` tap words, at most twice its words at 8 lanes, and the weights rule reads 1024 words where cpe_stripe's reads 512, so every configuration that cpe_stripe accepts fits the derivative. The other rules are cpe_stripe's.

Every layer takes a multiple of 9 words, so no pass uses exactly 1024 words. The largest pass that fits uses 1017 and the smallest that is rejected uses 1026. The sequencer sums the words of all layers exactly, for every header, up to 127,872 words (``Cin0`` = 63 and every ``Cout`` 127), because a sum kept to the 10 bits of a word address would read 1026 as 2 and accept the pass.

Rate of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The MAC array has 16 columns by 4 lanes and performs 64 multiply-accumulates a cycle. A group-row still takes ``max(9 x Cin_l, 16)`` cycles, 288 at ``Cin_l`` = 32 and 16 at ``Cin_l`` = 1, but an output row of ``Cout_l`` channels takes ``G_l`` group-rows, twice as many as at 8 lanes where ``Cout_l`` is a multiple of 8. On the workload, one unpooled layer of ``Cin = 32`` to ``Cout = 8`` at H 20, each output row is two group-rows of 288 cycles. The testbench's ``row_cycles`` figure counts group-rows and must stay at most 288, and its ``cin1_row_cycles`` figure at most 16. In a group-row of 288 cycles the row buffers, the halo store and the weight store are read as often as in cpe_stripe (see Throughput), while the ingress, halo and write-back words are half as many, so none of the memories limits the rate. A fused pass takes the time that Throughput gives, with ``G_l`` counted at four lanes, and the ring depths are cpe_stripe's.

The egress keeps its 64-bit stream and its 48-beat buffer. A data beat carries the 4 channels of one group at one column in bits 31:0, with bits 63:32 zero, and a group-row is still 16 beats, so the buffer's depth, derived in Egress buffer, holds the rate at ``Cin = 1``.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs cpe_stripe's and cpe_pair's testbenches, which take the module under test from a define whose default is the released name. Its cases, in ``tests/cases/l4/``, are those of the released runs, regenerated by the model at ``LANES`` = 4 from the same seeds and shapes, and four limit cases: ``l4_cout8`` and ``l4_cout64`` (Cout 8 and Cout 64 in one layer, 2 and 16 groups), ``words1017`` (a store filled with 1024 words and a pass that reads 1017 of them) and ``words1026`` (passes one step past the store, rejected with mask 0b00010). *Bench cases*, section Four-lane cases, lists them.
