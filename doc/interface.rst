Interface of cpe_stripe
=======================

cpe_stripe takes pixel rows and configuration packets on one 128-bit AXI4-Stream, computes up to four fused 3x3 convolution layers with requantization and optional 2x2 max pooling, and returns the last layer's rows on a 64-bit AXI4-Stream. Abutted copies exchange the last two columns of every layer's input rows over the halo link. This page gives everything that you can observe at the ports, so that you can drive and check the macro from it alone. The bit-exact arithmetic is the project's reference model's, and is restated in `Arithmetic`_.

``LANES`` is 8 in cpe_stripe and 4 in its derivative cpe_stripe_l4 (section Four-lane derivative). Figures below that depend on it are given per group-row, which is 16 columns by ``LANES`` output channels.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     - the only clock, 155 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, asserted asynchronously, released synchronously
   * - ``s_axis_tdata``
     - in
     - 128
     - north
     - ingress data
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - north
     - ingress handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - last beat of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - north
     - 1 for a configuration beat, 0 for a pixel beat
   * - ``m_axis_tdata``
     - out
     - 64
     - south
     - egress data
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - south
     - egress handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - south
     - last beat of a group-row, and every status beat
   * - ``m_axis_tuser``
     - out
     - 1
     - south
     - 1 for a status beat, 0 for a data beat
   * - ``west_halo_data``, ``west_halo_tag``, ``west_halo_valid``
     - in
     - 16, 8, 1
     - west
     - halo words from the west neighbour
   * - ``west_credit``
     - out
     - 4
     - west
     - credits to the west neighbour, one line for each layer
   * - ``east_halo_data``, ``east_halo_tag``, ``east_halo_valid``
     - out
     - 16, 8, 1
     - east
     - halo words to the east neighbour
   * - ``east_credit``
     - in
     - 4
     - east
     - credits from the east neighbour, one line for each layer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - north, south
     - scan chains
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - north
     - scan shift enable, scan mode (both 0 in functional mode)

Every input is registered next to its pin before it is used, and every output comes from a register next to its pin. The exceptions are ``m_axis_tready``, which acts directly on the enable of the egress port registers, because a registered ready would repeat or drop a beat, ``rst_n``, which goes to the reset synchronizer, and ``scan_en`` and ``scan_mode``, which are static in functional mode. Both streams follow AXI4-Stream: a beat moves in a cycle in which ``tvalid`` and ``tready`` are both 1, and a source never withdraws ``tvalid`` or changes the beat while it waits.

A configuration beat that must wait, and the first pixel beat of a row that holds no credit yet, see ``s_axis_tready`` low. A pixel beat whose ring slot is not free yet may be accepted into the ingress buffer, which holds up to 3 beats, and waits there until the slot is freed. Row buffer slots are freed by the same rule as the halo store's (see `Halo link`_).

Passes
------

Work is done in passes. A pass is set up by configuration packets and then runs over the rows of one stripe, which is 16 columns wide and ``H`` rows high. In normal operation you send:

#. ``WEIGHTS`` packets that fill the weight store,
#. ``PARAMS`` packets that fill the requantization table,
#. one ``PASS`` packet, which checks the configuration and starts the pass,
#. the pass's ``H`` input rows as pixel beats, row 0 first, each row as ``Cin0`` beats in channel order.

A pixel beat carries 16 signed 8-bit pixels of one row and one channel, byte ``x`` for column ``x``. ``s_axis_tlast`` is ignored on pixel beats.

The macro returns the last layer's output rows as data beats, then one ``PASS_DONE`` status beat. The pass has then drained and the macro is idle.

Configuration packets that arrive while a pass is active wait until the pass has drained, which is when its ``PASS_DONE`` beat is first offered on ``m_axis``. No configuration beat is accepted earlier, except the further beats of the ``PASS`` packet itself, which are taken during the pass and ignored. A pixel beat between them is the pass's first. Pixel beats that arrive while no pass is active (after reset, after a rejected ``PASS`` packet, or after the last ``PASS_DONE``) are accepted and discarded, without credits and without halo traffic. Once all ``H x Cin0`` pixel beats of a pass have been accepted, further beats wait until the pass has drained: up to 3 pixel beats can be accepted into the ingress buffer, and a configuration beat sees ``s_axis_tready`` low. Send every row of a pass before the next configuration packet: a configuration beat that comes earlier waits, the rows behind it never arrive, and the macro stays blocked until reset.

``s_axis_tuser`` is read on every beat. A pixel beat that comes between the beats of a configuration packet is taken as a pixel beat, and the packet goes on with its next configuration beat.

The weight store and the requantization table keep their contents from pass to pass, so you need to send only what changes. After a reset their contents are undefined and must be written again.

Configuration packets
---------------------

A configuration packet is one or more beats with ``s_axis_tuser`` = 1, ending with ``s_axis_tlast`` = 1. Its first beat is a header, whose bits 3:0 give the opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Header fields
     - Data beats
   * - 1
     - ``WEIGHTS``
     - bits 15:8, start pair ``k``
     - each beat holds tap words ``2k`` (bits 63:0) and ``2k + 1`` (bits 127:64); ``k`` advances by one each beat, modulo 256
   * - 2
     - ``PARAMS``
     - bits 13:8, start entry ``e``
     - each beat holds entries ``e`` (bits 39:0) and ``(e + 1) mod 64`` (bits 103:64); ``e`` advances by two each beat, modulo 64
   * - 3
     - ``PASS``
     - the whole pass, see below
     - none; the pass starts at the header, and further beats of the packet are taken during the pass and ignored

Any other opcode is discarded with its packet and answered by a ``BAD_OPCODE`` status beat. Unlisted bits of every configuration beat are ignored.

A tap word is 64 bits and holds one tap of one input channel for ``LANES`` output channels, byte ``i`` for output channel ``group x LANES + i``. Layer ``l`` uses ``9 x Cin_l x G_l`` tap words, where ``G_l = ceil(Cout_l / LANES)``, starting at word ``B_l``, the sum of the words of the layers before it. Within a layer, the word of group ``g``, input channel ``c``, row tap ``ky`` and column tap ``kx`` is at

``B_l + ((g x Cin_l + c) x 3 + ky) x 3 + kx``.

Bytes of output channels at or beyond ``Cout_l`` are ignored.

A parameter entry is 40 bits: bias in bits 23:0 (signed) and scale in bits 39:24 (unsigned). Layer ``l`` uses entries ``P_l`` to ``P_l + Cout_l - 1``, one for each output channel, where ``P_l`` is the sum of ``Cout`` over the layers before it.

The ``PASS`` header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - 3
   * - 5:4
     - ``L - 1``
     - number of fused layers, 1 to 4
   * - 6
     - ``west_present``
     - 1 if a west neighbour sends halo words; 0 reads zero halo columns
   * - 7
     - ``east_present``
     - 1 if an east neighbour takes halo words; 0 sends none and needs no credits
   * - 13:8
     - ``Cin0``
     - input channels of layer 0, 1 to 32
   * - 25:16
     - ``H``
     - input rows of the stripe, 1 to 1023
   * - 32 + 16l + 6 : 32 + 16l
     - ``Cout_l``
     - output channels of layer ``l``, 1 to 64
   * - 32 + 16l + 12 : 32 + 16l + 7
     - ``shift_l``
     - right shift of layer ``l``, 0 to 63
   * - 32 + 16l + 13
     - ``relu_l``
     - ReLU after saturation
   * - 32 + 16l + 14
     - ``pool_l``
     - 2x2 max pool at stride 2 after ReLU

Fields of layers at or beyond ``L`` and unlisted bits are ignored. The shapes of the other layers follow: ``Cin_l = Cout_(l-1)`` for ``l`` > 0, ``W_0 = 16``, ``H_0 = H``, and a pooled layer halves width and height for the next one (``W_(l+1) = W_l / 2``, ``H_(l+1) = H_l / 2``). ``R_l``, the ring depth of layer ``l``, is 6 for a pooled layer, 5 for an unpooled layer ``l`` > 0 with ``Cin_l`` of 15 or fewer, and 4 for every other layer.

Capacity rules
--------------

A ``PASS`` packet is accepted only if every rule below holds. Otherwise the macro sends a ``REJECTED`` status beat whose mask has one bit for each broken rule, starts no pass, grants no credits and stays idle.

.. list-table::
   :header-rows: 1

   * - Mask bit
     - Rule
     - Limit
   * - 0, shape
     - ``Cin0`` is 1 to 32, every ``Cout_l`` is 1 to 64, ``H`` is at least 1, and every pooled layer has an even ``H_l``
     - 
   * - 1, weights
     - sum over layers of ``9 x Cin_l x G_l``
     - at most 512
   * - 2, parameters
     - sum over layers of ``Cout_l``, and ``Cout_l`` for every layer but the last
     - at most 64, and at most 32
   * - 3, row buffers
     - for each bank ``b``, sum over layers with ``l mod 2 = b`` of ``R_l x Cin_l``
     - at most 256
   * - 4, halo store
     - sum over all layers of ``R_l x Cin_l``
     - at most 256

The halo store rule applies whether or not ``west_present`` is set, so that every copy of a chain accepts the same configurations. Because the halo store holds a ring for every layer, while each row buffer bank holds only half of them, a configuration that keeps the halo store rule keeps both row buffer rules too. A bank at exactly 256 words is therefore rejected by the halo store rule alone (mask bit 4), and a bank past 256 sets bits 3 and 4.

Data beats
----------

The last layer ``L - 1`` produces ``Hout`` output rows of width ``Wout``, where ``Hout = H_(L-1)`` and ``Wout = W_(L-1)``, both halved if the last layer pools. For each output row in order, and for each group ``g`` in order, the macro sends ``Wout`` data beats, one for each column ``x`` in order, with ``m_axis_tlast`` on the last. Byte ``i`` of a data beat is output channel ``g x LANES + i`` at column ``x``, and bytes of channels at or beyond ``Cout_(L-1)`` are zero.

Status beats
------------

A status beat has ``m_axis_tuser`` = 1 and ``m_axis_tlast`` = 1. Bits 7:0 give its code, and bits not listed are zero. A status beat never splits a group-row.

.. list-table::
   :header-rows: 1

   * - Code
     - Beat
     - Fields
     - Sent
   * - 1
     - ``PASS_DONE``
     - bits 11:8, tag mismatch flag of each layer; bits 15:12, overrun flag of each layer
     - after the last data beat and the last halo word of a pass
   * - 2
     - ``REJECTED``
     - bits 12:8, mask of broken capacity rules
     - in answer to a ``PASS`` packet that breaks a rule
   * - 3
     - ``BAD_OPCODE``
     - bits 11:8, the opcode received
     - in answer to a packet with an unknown opcode
   * - 4
     - ``HALO_ERROR``
     - bits 11:8 and 15:12, as in ``PASS_DONE``
     - once a pass, for its first flag, at the first group-row boundary on ``m_axis`` from 4 cycles after the word at ``west_halo_*`` that set it (at once if no group-row is under way), ahead of data beats still in the egress buffer; flags set while it waits join it, and flags set after it has been sent appear in ``PASS_DONE`` only

Halo link
---------

Each copy sends, for every input row of every layer, one halo word per channel, in channel order. The word holds the row's columns ``W_l - 2`` (bits 7:0) and ``W_l - 1`` (bits 15:8) of that channel. Its tag is ``{l[1:0], row[5:0]}``, the row index modulo 64. Words of one layer come in row order and, within a row, in channel order. Words of different layers may interleave in any order. ``east_halo_valid`` marks a word for one cycle, and there is no back-pressure.

Credits govern the link. A credit line at 1 in a cycle carries one credit, so back-to-back credits keep the line at 1 for several cycles. The receiver grants ``min(R_l, H_l)`` credits on line ``l`` of ``west_credit`` when its pass starts, one a cycle, and one more each time it frees a row of layer ``l`` while ungranted rows remain. When no status beat waits, the first credit comes 6 cycles plus one cycle for each group of the pass's layers after the ``PASS`` header is accepted, at most 17 cycles at 8 lanes and 25 at 4. Otherwise its delay is free. It frees row ``r`` once it no longer needs it, after the last group of output row ``r + 2`` has read the row's last channel, or its last but one channel for a layer ``l`` > 0 of 16 input channels or more. Such a layer reads the last channel 9 cycles later, before the 16th word of the next row can arrive. The last two rows of a layer have no such output row, and are released with every other ring slot when the pass ends. Over a pass the receiver therefore grants exactly ``H_l`` credits on each line, and both ends hold none when the pass ends. A copy with ``west_present`` = 0 grants no credits.

The sender counts the credits of each line in a counter that saturates at 6, is cleared only by reset, and is neither cleared nor reloaded when a pass is configured, starts or ends. Credits can therefore arrive before the sender's own pass starts, and a pass can start at either copy first. A row of layer 0 takes one credit before its first pixel beat is accepted. A row of a later layer takes one credit when the first group of the unit that produces it is issued. With ``east_present`` = 0 no credits are needed and nothing is sent.

The receiver takes each word's layer from bits 7:6 of its tag and checks bits 5:0 against the row that it expects on that layer. A mismatch sets that layer's tag mismatch flag, and the word is still stored. A word that arrives on a layer with no credit outstanding (more rows than granted) is dropped and sets that layer's overrun flag. Words that arrive while no pass is active (up to the cycle in which the ``PASS`` header is accepted; a word after it and before the pass's first credit is forbidden), or while ``west_present`` = 0, are dropped without a flag. Halo columns of a copy with ``west_present`` = 0 read as zero.

A halo word takes at most 4 cycles from the sender's port register to the receiver's halo store write: the sender's port register, the receiver's port register, the address register and the write.

Arithmetic
----------

Output pixel ``(y, x)`` of output channel ``o`` of layer ``l`` is

``acc = sum over c, ky, kx of in(y - 2 + ky, x - 2 + kx, c) x w(g, c, ky, kx)[o mod LANES]``

in 24-bit two's complement, where ``in`` reads zero for rows below 0, and columns -2 and -1 are the west neighbour's halo columns (zero without one). Requantization then computes, for the channel's bias ``b`` and scale ``s``,

#. ``t = (acc + b) x s``, exactly,
#. ``u = (t + 2^(shift - 1)) >> shift`` (arithmetic shift, round half up), or ``u = t`` for a shift of 0,
#. ``v = min(127, max(-128, u))``,
#. ``v = max(0, v)`` if ReLU is on.

A pooled layer outputs, at row ``n`` and column ``m``, the largest ``v`` of rows ``2n`` and ``2n + 1`` and columns ``2m`` and ``2m + 1``. The largest possible ``|acc|`` is ``32 x 9 x 128 x 128 = 4,718,592``, which fits in 24 bits.

Throughput
----------

The MAC array spends ``9 x Cin`` cycles on a group-row of a layer with ``Cin`` input channels, and the requantizer drains a group-row in 16 cycles, one column a cycle, so a group-row is issued every ``max(9 x Cin, 16)`` cycles. On one unpooled layer with ``Cin = 32`` and ``Cout = LANES``, with ingress and egress never stalled, successive output rows leave at most 288 cycles apart. On one unpooled layer with ``Cin = 1``, a group-row of 16 beats leaves every 16 cycles. A pooled last layer sends a row of half the width for every two group-rows.

A pass of several layers keeps the same rate for each of its layers. With ingress and egress never stalled, and neighbours that run the same pass without stalls, its output rows leave on average

``sum over l of N_l x G_l x max(9 x Cin_l, 16)``

cycles apart, where ``G_l = ceil(Cout_l / LANES)`` and ``N_l`` is 2 to the power of the number of pooled layers from ``l`` to the last. For example, layers of ``Cin0`` 2 to 2 and 2 to ``LANES`` take 36 cycles an output row, and ``Cin0`` 2 pooled to 2 and then 2 to ``LANES`` take ``2 x 18 + 18 = 54``.

Shared resources
----------------

Requests that can meet on one resource resolve as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - row buffer bank
     - the MAC array's read, write-back of a computed row, an ingress write
     - the read goes first, then write-back, then ingress; ingress waits through ``s_axis_tready``; no data is lost
   * - halo store address
     - a halo write and a window read of the same address in one cycle
     - never happens: a slot is written only after the credit that frees it, and the bench asserts it
   * - weight store and parameter table
     - configuration writes during a pass
     - never happens: the packet waits until the pass has drained
   * - egress
     - data beats, status beats, ``m_axis_tready`` low
     - the last layer issues work only when the egress buffer has room for its group-row; a status beat waits for a group-row boundary; nothing is dropped
   * - halo credits
     - credits that arrive before the pass starts, or during reset
     - counted from the first cycle after the synchronizer releases the reset, up to 6 a line; pulses before that are lost

Reset
-----

``rst_n`` resets the whole macro, since there is one clock. It is asserted asynchronously and released through a two-stage synchronizer, so the macro leaves reset on the second rising edge of ``core_clk`` after ``rst_n`` rises. Hold ``rst_n`` low for at least 2 cycles of ``core_clk``. In scan mode the synchronizer is bypassed and ``rst_n`` acts directly, so the tester changes it only between scan loads, never while a chain shifts.

During reset, and until the synchronizer releases it, ``s_axis_tready`` and every other output but ``scan_out`` are 0: no ingress beat is accepted, no egress beat or halo word is sent, and credit pulses on ``east_credit`` are lost. The assertion of ``rst_n`` acts at once, between clock edges, so it can withdraw ``m_axis_tvalid`` or ``s_axis_tready`` while a beat waits, and a beat in flight at that moment is lost. The integration notes therefore reset the DMA channel and the egress consumer of a copy with it. A reset in mid-pass ends the pass without a status beat, clears all credit counters and leaves the weight store and the parameter table undefined. ``s_axis_tready`` rises within 4 cycles after ``rst_n`` rises, and the first beat accepted may be any beat: pixel beats are discarded until the next ``PASS`` packet. The macro has no other clock domain, so no transfer crosses clocks.

A copy that is reset alone loses its pass, grants no credits and drops halo words until it is configured again, and its neighbours' passes are lost with it. The integration notes give the rule for resetting copies of a chain.

Drill level
-----------

Release 1.3 proves its metal-only change flow on a drill change, which is signed off as its own level, cpe_stripe_eco, and is never shipped. The released cpe_stripe keeps bits 19:16 of every status beat at zero, as the status beat table gives. The drill differs from it in these bits of ``PASS_DONE`` alone.

.. list-table::
   :header-rows: 1

   * - Code
     - Beat
     - Fields added by the drill
   * - 1
     - ``PASS_DONE``
     - bits 19:16, top-code flag of each layer, layer ``l`` in bit ``16 + l``

The flag of layer ``l`` is set when a requantized value of that layer equals 127, taken after ReLU and before pooling, in an output channel below ``Cout_l`` and a column below ``W_l``. A value of 127 reached by saturation counts too. The lanes of the last group at or beyond ``Cout_l``, and the columns at or beyond ``W_l`` of a layer after a pooled one, are computed by the MAC array but never set a flag. Every flag is cleared when a pass starts, so a ``PASS_DONE`` beat reports the values of its own pass only.

The next pass's configuration is accepted once ``PASS_DONE`` is first offered, so the next pass can start and clear the flags while that beat still waits on ``m_axis_tready``. The waiting beat keeps its bits 19:16 until it is taken. ``REJECTED``, ``BAD_OPCODE`` and ``HALO_ERROR`` beats keep bits 19:16 at zero in the drill too.

Four-lane derivative
--------------------

cpe_stripe_l4 is cpe_stripe built with ``LANES`` = 4, and cpe_pair_l4 is its pair. The derivative has the ports, widths, pin edges, handshakes, packets, status beats, halo link and reset of cpe_stripe, and everything on this page holds for it with ``LANES`` = 4, except where this section says otherwise. Its results are bit-exact to the reference model run with ``--lanes 4``. Its ``PASS_DONE`` beat keeps bits 19:16 at zero, since the drill level is built only from cpe_stripe.

A tap word is 32 bits, byte ``i`` for output channel ``4g + i``. The ``WEIGHTS`` header gives the start row ``k`` in bits 15:8, and each data beat carries four tap words.

.. list-table::
   :header-rows: 1

   * - Beat bits
     - Tap word
   * - 31:0
     - ``4k``
   * - 63:32
     - ``4k + 1``
   * - 95:64
     - ``4k + 2``
   * - 127:96
     - ``4k + 3``

``k`` advances by one each beat, modulo 256, so one packet of 256 beats from row 0 writes all 1024 words, and a 257th beat writes words 0 to 3 again. The words of a layer lie where `Configuration packets`_ places them, with ``G_l = ceil(Cout_l / 4)`` groups, up to 16 at ``Cout_l`` = 64. The last group has ``Cout_l - 4 x (G_l - 1)`` lanes in use, and parameter entry ``P_l + 4g + i`` serves lane ``i`` of group ``g``.

The weights rule (mask bit 1) allows at most 1024 tap words, the sum over layers of ``9 x Cin_l x G_l``. Every other capacity rule is cpe_stripe's. Since each layer takes a multiple of 9 words, the largest pass that fits uses 1017 words and the smallest that is rejected uses 1026. A layer takes at most twice its words at ``LANES`` = 8, so every configuration that cpe_stripe accepts is accepted here too. The reverse does not hold. A pass of Cin0 32 to 7 and 7 to 28 uses 540 words at 8 lanes and 1017 at 4, so only the derivative accepts it.

A data beat carries the four channels of one group at one column. Byte ``i`` (bits ``8i + 7:8i``, ``i`` from 0 to 3) is output channel ``4g + i``, bytes of channels at or beyond ``Cout_(L-1)`` are zero, and bits 63:32 are always zero. For each output row the macro sends ``G_(L-1)`` groups of ``Wout`` beats in order, each group ending with ``m_axis_tlast``, so an output row of 8 channels takes two group-rows.

A group-row of 16 columns by 4 channels is issued every ``max(9 x Cin_l, 16)`` cycles, as at 8 lanes. On one unpooled layer with ``Cin = 32`` and ``Cout = 8``, with ingress and egress never stalled, successive group-rows leave at most 288 cycles apart, so successive output rows leave at most 576 cycles apart. A pass of several layers takes the time that `Throughput`_ gives, with ``G_l`` counted at four lanes. On one unpooled layer with ``Cin = 1``, a group-row of 16 beats leaves every 16 cycles. The write-back of a group-row gives 4 halo words. Row ``r`` of layer ``l`` is freed as `Halo link`_ states, when group ``G_l - 1`` of output row ``r + 2`` reads it.
