Runs r30 and e1 to e6: spare outputs kept reachable, and the drill change
=========================================================================

Run r30 is the layout of release 1.3's spare cells as it stands after the first drill runs: the spare mix of run r29 with a second ``sg13g2_buf_4`` in each cluster, and Metal2 kept clear above every spare output while the block is routed. Runs e1 to e6 are the drill change (top-code flags in ``PASS_DONE`` bits 19:16, *Interface of cpe_stripe*, section Drill level) made metal-only on that layout with ``make eco-layout``, and judged by sign-off's slack and electrical checks of cpe_stripe_eco. Runs e1 to e5 bind the same RTL in five ways and miss setup; run e6 puts a register stage into the drill's RTL and meets it. No release was made from them.

Spare outputs without a way in
------------------------------

The first route of the drill on the layout of run r29 stopped in the router, which found no way into 14 spare outputs (8 inverters placed N, 3 placed FS and 3 ``sg13g2_a22oi_1``); the router's lines are in ``tools/logs/r19.txt``.

A spare output drives no net, so the router of the release gave it no access and ran other nets over it. At ``spare_248_101_inv_1_0`` a Metal2 wire of ``net30282`` covers the whole of the output's Metal1 strip (x 1044.38 to 1044.58 um over the strip's 1044.375 to 1044.605 um), and the held wire cannot move. The route stage now blocks Metal2 over each spare output's Metal1 shape while the block is routed (``flow/spare_access.tcl``). A blockage over the whole pin box shut in 302 inputs of ``sg13g2_nand4_1``, whose output wraps around them, so the blockage covers only the output's Metal1 box that lies farthest from the cell's other pins. The blockages are taken out before the DEF is written. Run r30 routes with 3,322 of them, and the drill then routes with no access fault.

Run r30's sign-off
------------------

A whole sign-off of cpe_stripe on run r30's layout (not a release, commit 79a8ae0) passes every check but the record, which compares with release 1.2's figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 354 s
   PASS  lvs          12 of 12 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 3642 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 156.14, recorded as 151.78 (within 3.04)
   SIGNOFF FAIL cpe_stripe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The spare flip-flops put 302 more sinks on the tree, whose power rises from 28.0 to 31.1 mW. The release run renews the record (``SIGNOFF_RECORD=1``), as each release does.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Limit
     - Release 1.2 (run r27)
     - Run r30
   * - setup slack, slow, functional
     - 0 ns
     - +0.291 ns
     - +0.340 ns
   * - hold slack, fast
     - 0 ns
     - +0.046 ns
     - +0.062 ns
   * - power on the workload, typical
     - 170 mW
     - 151.8 mW
     - 156.1 mW
   * - clock tree power
     -
     - 28.0 mW
     - 31.1 mW
   * - static IR drop
     - 2.5%
     - 0.115%
     - 0.114%
   * - placed cells, utilization
     - 64 to 68%
     - 143,961, 66.6%
     - 146,459, 67.55% (66.42% without spare cells)
   * - DRC and LVS
     - no violation
     - pass
     - pass

The drill's count
-----------------

``make eco-cones`` compares the release RTL and the patched RTL, both synthesized onto the spare types, register by register. Four registers are added (``u_sequencer.top_flags[3:0]``), none removed, and 12 sinks change: the data input of the four flags and of the status register's bits 19:16, and the reset of the four flags. The release keeps bits 19:16 of the status register as registers that hold zero, so the drill uses them as its status bits and takes four spare flip-flops, not eight.

The drill's first RTL let every status beat write bits 19:16, which tied their cones to the conditions of every beat: 232 gates on the plan's spare types, 166 once the bits loaded with ``PASS_DONE`` alone and cleared when a beat is taken. The first form of the flags muxed each unit field between column 0 and later columns ahead of the compares, 20 levels deep. Testing both units apart and choosing last gives the count that the drill keeps:

.. list-table::
   :header-rows: 1

   * - Cell
     - Gates in the changed cones
   * - ``sg13g2_inv_1``
     - 56
   * - ``sg13g2_nor2_1``
     - 26
   * - ``sg13g2_nand2_1``
     - 20
   * - ``sg13g2_nand4_1``
     - 15
   * - ``sg13g2_a21oi_1``
     - 14
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor3_1``
     - 9 each
   * - ``sg13g2_o21ai_1``
     - 7
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_buf_4`` (left out in binding)
     - 6
   * - **all**
     - **163, 15 levels from a register at most**

Binding and timing
------------------

Each run binds the same cones to the spares of run r30 (of run r29 for e1 and e2), routes the changed nets alone and is judged by ``signoff run signoff/cpe_stripe_eco.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Run
     - Binding
     - Spares used
     - Setup, slow (ns)
     - Electrical
   * - e1
     - each cell settled between its neighbours, bound to the nearest free spare; synthesis buffers left out
     - 159 and 1 buffer
     - -12.028
     - fanout 13 on a spare inverter
   * - e2
     - in order of depth, each gate at the mean of its inputs; loads over 4 split by spare buffers
     - 159 and 50 buffers
     - -11.576
     - fanout 10 on a reset tree leaf
   * - e3
     - RTL with the choice last; a buffer for every x1 net past 80 um; the reset taken above the full leaves of its tree; moves along an estimated worst path with buffered nets
     - 160 and 149 buffers
     - -3.541
     - passes
   * - e4
     - as e3, the estimate without buffers, to draw the gates together
     - 160 and 151 buffers
     - -5.283
     - passes
   * - e5
     - as e3, then moves of every cell of the change, buffers included, along the worst path of the layout's own connections
     - 160 and 149 buffers
     - -2.577
     - passes

Run e1 kept none of synthesis's buffers, so a spare inverter drove 13 pins and 192 fF, and its 21-gate path took 17.6 ns. In run e2 each gate still drove 100 to 200 fF of wire between clusters 150 um apart. Run e3's worst path lost most of its time where an x1 spare drove a net to a buffer up to 310 um away, because the buffers near it were taken. Run e5 is the best and is the one in the build:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.5772 ns (at least 0), u_requant.result_column[1]$_DFF_PN0_/Q to
   spare_218_86_sdfrbpq_1_0/D; 4 of 46924 endpoints miss, by 6.376 ns in all
   figures: period_ns=6.45 setup_slack_ns=-2.5772 hold_slack_ns=0.061694
   PASS  electrical   19 of 19 items passed

The typical and fast corners pass, and only the four flags miss. Their cones start at the 64 result registers, which lie along 1.1 mm of the requantizer (x 1288 to 1486 um, y 673 to 1754 um), and at the unit fields of the pooling stage and the window (y 2294 to 2465 um), and each of their 15 levels is an x1 spare in a cluster. The miss stays in ``signoff/pending`` with this figure. What can still close it: a shallower form of the cone (the hand count from the result registers is about ten levels), spare clusters closer together over the requantizer's result registers, or a pipeline stage in spare flip-flops ahead of the flags, which the drill's specification would have to allow.

Sign-off of cpe_stripe_eco
--------------------------

A whole sign-off of cpe_stripe_eco on run e5's layout (before the two fixes below, not a release) passed the bench (15 of 15), coverage, mutants, gate-level simulation, structure, crossings, grid, antenna, routing, electrical, corners, power, IR drop, rtl, LVS, DRC and the goals:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -2.4433 ns (at least 0), u_requant.result_column[1]$_DFF_PN0_/Q to
           spare_218_86_sdfrbpq_1_0/D; 4 of 46924 endpoints miss, by 6.426 ns in all
   FAIL  frozen       8 of 17 items passed, 645 s
           fail layer/Metal1: 457 changes: _093189_ (Via1_YY gone from 265.945 110.46), ...
   FAIL  equiv        5 of 6 items passed, 926 s
           fail registers: 4 of 22960 registers' next states differ from the synthesised netlist:
           u_sequencer.status_data[16], u_sequencer.status_data[17], u_sequencer.status_data[18], u_sequencer.status_data[19]
   PASS  rtl          7 of 7 items passed, 1227 s
   PASS  lvs          12 of 12 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 3556 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpe_stripe_eco: run once with --record, and commit it
   SIGNOFF FAIL cpe_stripe_eco (not signed off): 27 passed; failed: equiv, frozen, record; open: slack

The goals pass (288 and 16 cycles, power 156.3 mW on the workload against 170 mW), and DRC and LVS pass on the changed layout. The record has no row for the new level until the release run's record run writes one.

Sign-off's equivalence pairs registers by name, and the spare flip-flops that hold the flags had none of the patched RTL's (``points.txt``: "only in the final netlist: spare_218_101_sdfrbpq_1_1", "only in the synthesised netlist: u_sequencer.top_flags[0]"), so the status bits that read them differed. The binding now names each new register's output net after the register. The frozen check holds every wire, via and fill shape of Metal1 to TopMetal1, the change's own nets too, so ``make eco-check`` now writes the nets that the change rewires, and the fill, as its exceptions, once its own check finds no other net changed. With both fixes, on the same binding and wiring, ``signoff run --only frozen,equiv`` passes:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
           note: layer/Metal3: frozen.except allows 472 changes
   PASS  equiv        6 of 6 items passed

The setup slack of the layout in the build is -2.443 ns, a little better than run e5's first route (-2.577 ns), because tie nets of spares that the moves gave back keep their released wiring.

The project's checks on the drill layout (``make eco-timing-checks`` and ``eco-density``, on the layout with both fixes) give the same miss and nothing else:

.. code-block:: text

   PASS corner slow insertion delay 2.698 ns with late derate, limit 3.0
   PASS corner slow skew 0.417 ns over registers and SRAMs (arrivals 2.153 to 2.569), limit 0.6
   PASS corner slow west and east port registers within 0.032 ns of each other, limit 0.1
   FAIL mode func corner slow setup slack -2.517 ns with fill (-2.360 ns without)
   PASS mode func corner fast hold slack 0.067 ns, the worse of 0.090 ns with fill and 0.067 ns without
   eco-density: TM2.c broken, as the stripe has no TopMetal2
   eco-density: PASS

Every other mode and corner passes setup, hold, slew, capacitance and fanout with the fill, and the clock tree passes at all three corners (insertion 2.698, 1.723 and 1.160 ns, skew 0.417, 0.242 and 0.158 ns). The miss stands in ``signoff/pending`` as ``eco-check-fill-timing``. Metal2 keeps 36.90% density after the change took out the fill beside its wiring (Metal3 37.81%, Metal4 40.89%, Metal5 43.48%).

Run e5 in figures
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e5
   * - spares used
     - 156 gates, 4 flip-flops, 149 buffers (98 ``sg13g2_buf_4``, 51 ``sg13g2_buf_8``)
   * - nets changed
     - 479, of them 305 new
   * - wire of the changed nets
     - 108.4 mm (Metal2 12.6, Metal3 20.5, Metal4 52.4, Metal5 23.0)
   * - instances added, moved, resized or removed
     - none of 303,343; pins, blockages, supply wiring and all 6,533 clock nets unchanged
   * - router rules, antennas and opens on the whole layout
     - 0, 0 and 0
   * - layers altered
     - Metal1 to Metal5 and Via1 to Via4; Activ, GatPoly and every other layer unchanged
   * - release digests
     - the rebuilt DEF and GDS match ``runs/release_digests.txt``; the copy with one wire moved fails

Run e6: a register stage in the drill
-------------------------------------

Runs e1 to e5 changed only how the same 15-level cone is bound, and the best left 2.443 ns. Run e6 changes the cone: the pool registers its two top-code tests, column 0 against the unit at the input and later columns against the held unit, in two spare flip-flops (``u_pool.top_first`` and ``u_pool.top_later``), and takes the layer a cycle later from its unit register, which by then holds the unit of the tested column in either case, since it loads at column 0. The flags see each top code one cycle later than before. ``PASS_DONE`` is loaded only once the pass has finished, which waits for the last results to leave the pool and the egress, so every top code of a pass still reaches its flags first, and the patched RTL asserts this where the status bits load (``top_code_settled``: no top code on its way at that cycle). The specification of the drill (*Interface of cpe_stripe*, section Drill level) gives the flags at ``PASS_DONE`` and is unchanged. The drill now takes six spare flip-flops (two stages and four flags) against the eight that its specification counted, since the status bits are the release's own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run e5
     - Run e6
   * - changed sinks, gates in the cones, depth
     - 12, 163, 15 levels
     - 16, 145, 13 levels at most (``make eco-cones``)
   * - spares used
     - 156 gates, 4 flip-flops, 149 buffers
     - 137 gates, 6 flip-flops, 137 buffers (90 ``sg13g2_buf_4``, 47 ``sg13g2_buf_8``)
   * - nets changed
     - 479, of them 305 new
     - 450, of them 280 new, 6 spare outputs renamed after their registers
   * - wire of the changed nets
     - 108.4 mm
     - 104.5 mm (Metal2 12.4, Metal3 20.4, Metal4 52.8, Metal5 18.9), 7,877 vias
   * - instances added, moved, resized or removed
     - none of 303,343
     - none of 303,343; pins, blockages, supply wiring and all 6,533 clock nets unchanged
   * - router rules, antennas and opens on the whole layout
     - 0, 0 and 0
     - 0, 0 and 0
   * - layers altered
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4; Activ, GatPoly and every other layer unchanged
   * - sign-off setup, slow, functional
     - -2.443 ns on the four flags
     - +0.333 ns, on a path of the release (``m_axis_tready`` to the egress); the drill's endpoints: ``u_pool.top_later`` +0.582, ``u_pool.top_first`` +0.940, flags +3.27 to +3.63, status bits +1.72 to +1.99 ns
   * - sign-off hold
     - +0.062 ns
     - +0.062 ns (fast)
   * - ``eco-timing-checks``, slow setup with the fill
     - -2.517 ns
     - +0.114 ns (+0.292 without); hold +0.067 ns at fast; shift +14.83 ns; clock tree 2.682, 1.712 and 1.154 ns of insertion, 0.427, 0.246 and 0.157 ns of skew, ports within 0.033 ns
   * - density of the changed copy
     - passes
     - passes (Metal2 36.87%, Metal3 37.84%, Metal4 40.78%, Metal5 43.52%)

Sign-off's checks of cpe_stripe_eco on run e6, each with ``--only`` in an output folder of its own (commits 779a504 and a691a05, not a release):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 11 s
   PASS  mutants      2 of 2 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 226 s
   FAIL  slack        39 of 40 items passed, 227 s
           fail pending/*: nothing fails under the pending row cpe_stripe_eco:slack: remove the row
   figures: period_ns=6.45 setup_slack_ns=0.33286 hold_slack_ns=0.061694
   PASS  equiv        6 of 6 items passed, 91 s

The slack check failed only on the pending row of run e5, which is now removed, as is the row of ``eco-check-fill-timing``. The mutant draw of the patched RTL has one survivor, 19, the same change of ``cpe_ingress.sv`` as mutant 19 of cpe_stripe's default draw, whose proof is in ``tb/README.rst``.

The assertion was seen to fail on a bad input: a copy of the patched RTL whose ``top_first`` holds its value instead of taking each column's test keeps a top code on its way at ``PASS_DONE``, and sign-off's bench of that copy failed every one of its 15 runs with ``Assertion failed in cpe_stripe_tb.dut.u_sequencer.top_code_settled``.

The frozen check first failed on one item: ``listed: 1 frozen.except names that match no change: spare_203_101_sdfrbpq_1_1_scan_q``. The change's list named every spare output net that the binding renamed after its register, and this one kept all its wires: its new wiring joins it by a via alone. The check names a change after the net that held the shape, and it named one for ``spare_254_88_sdfrbpq_1_0_scan_q``, whose old Metal3 wire a new Metal3 wire prolongs. ``make eco-check`` now lists a renamed net only where its wires lost a shape or a new wire on the same layer touches one and reaches beyond it.
With that list, on the same layout:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 164 s
           note: layer/Metal3: frozen.except allows 441 changes

.. image:: e6_drill.png
   :alt: Run e6, the drill on the released layout: the spare cells that it used ringed and its new wiring drawn
   :width: 300

The picture (``make eco-picture``) rings the 280 spare cells that run e6 uses and draws its 450 changed nets. North is at the top. No cell moved: the rings mark spare cells placed with the release.
