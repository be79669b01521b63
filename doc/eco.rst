Metal-only changes of cpe_stripe
================================

A released cpe_stripe can take a late functional fix in its metal masks alone. Its base layers hold spare cell clusters (see *Specification of cpe_stripe*, section Spare cells), and ``make eco-layout`` turns an RTL change into new wiring between those spares and the released cells. No cell is added, moved, resized or removed, so the front-end masks stay as they were and only the masks from Metal1 to TopMetal1 and their vias are recut.

The flow is proven on a drill change that is signed off as its own level, cpe_stripe_eco, and never shipped. The drill is specified in *Interface of cpe_stripe*, section Drill level. It starts from release 1.4's layout and builds at commit 71ce87b. The mended RTL after it moves the layout, so ``make eco-digest`` stops there, and ``make signoff`` leaves the drill out.

Writing a change
----------------

A change is a patch against ``rtl/`` kept in ``eco/``. ``make eco-rtl`` applies it to a copy of the RTL in ``build/eco/rtl``, and ``rtl/`` stays as it was released, so that ``make`` still rebuilds the released layout. Write the patch so that every register of the release keeps its name and so that a changed register's next state depends on as few registers as the function allows. Logic that is only reached in states that the design never enters still costs spares, because the change is taken register by register. The drill's status bits, for example, load with ``PASS_DONE`` and clear when the beat is taken, instead of being written by every status beat. That took the change from 232 to 166 gates on the plan's spare types, because the status bits no longer depend on the conditions of every other status beat. Each level of a cone is an x1 spare with a wire to the next cluster, about 0.55 ns at the slow corner, so a cone of more than about ten levels misses the clock however it is bound. Where a result is read later than it is formed, as the drill's flags are read only at ``PASS_DONE``, a register stage in spare flip-flops splits the cone, and an assertion where the result is read shows that nothing is still on its way.

The change's synthesis
----------------------

The patched RTL is synthesized twice. ``make eco-synth`` runs the release's synthesis on it, and sign-off's equivalence compares the changed layout with that netlist. ``make eco-spare-synth`` synthesizes both the release RTL and the patched RTL onto the spare types alone (the cluster mix ``spare_mix`` in ``flow/settings.tcl``), with every register kept under its RTL name.

``make eco-cones`` then finds what changed. Registers match by name in the two spare syntheses. A sink (a register, clock gate or macro input, or an output port) has changed when its cone back to register outputs, ports and macros differs in structure and also gives other values on 16,384 random vectors, drawn with different biases so that wide AND and OR terms are exercised. The random comparison can miss a change that only a rare input pattern shows, so the flow does not rest on it: sign-off's equivalence and rtl checks of cpe_stripe_eco prove the changed layout against the patched RTL. The report ``build/eco/cones.rpt`` counts the changed cones by type and by depth from a register before any spare is bound.

Binding and routing
-------------------

``make eco-digest`` first compares the rebuilt release DEF and GDS with the digests in ``runs/release_digests.txt``, which the release record gives, and stops on any difference. The change therefore starts from the layout that was shipped, and a later edit of a flow input, a tool or the kit that moves the rebuild stops it.

``scripts/eco/bind.py`` (``make eco-bind``) binds the cones to the released layout:

- Buffers that synthesis put into the cones are left out.
- A changed sink whose net already feeds the same pin of an unchanged register takes that register's net in the layout. This is how a new flip-flop gets its reset from the reset tree. The leaves of that tree are full at eight loads, so the net is taken from the level above them through buffers alone, which carries the same function.
- Every other gate is bound, in the order of its depth, to the free spare of its type nearest to the mean place of its inputs, so that the logic follows its data. A new register takes the free spare flip-flop nearest to the gate that drives its data. A spare is free while its inputs lie on a tie net and its output drives nothing.
- Spare buffers then take the loads that synthesis buffered: a new net with more than four loads is split into groups of four, an x1 spare whose net reaches past 100 um drives it through a buffer, a released net whose new loads lie over 300 um from its driver reaches them through a buffer beside the driver, and a new net that reaches more than 800 um gets a buffer every 600 um, because the x1 spares allow 0.3 pF.
- A new register's output net takes the register's name, so that sign-off's equivalence pairs the spare flip-flop with the register of the patched RTL.
- Cells of the change then move, one at a time, to other free spares of their type while that shortens the worst path of an estimate in which each driver's delay grows with its net's wire and pins and with its input slew.

``make eco-route`` routes the changed nets alone. Every other net, the clock nets included, goes into a scratch layout as special wiring with its exact shapes, the fill is left out, and the router routes the changed nets between them. Antennas are cured by layer jumps alone (no diode can be added). The changed nets' wiring is then spliced into the released DEF, and each fill shape closer than 0.42 um to the new wiring is taken out.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``eco-check``
     - no instance added, moved, resized or removed, pins, blockages and supply wiring unchanged, every clock net's connections and wiring unchanged, and the router's rules, antennas and opens on the whole changed layout
   * - ``eco-layers``
     - each GDS layer against the release's, and which layers the change altered; Activ and GatPoly, whose fill lies only in the GDS, must match, as must every layer outside Metal1 to TopMetal1
   * - ``eco-density``
     - the kit's density rules on the changed GDS
   * - ``eco-timing-checks``
     - the project's clock tree check and its timing with the fill at every corner and mode, on the changed layout
   * - ``eco-digest-bad``, ``eco-frozen-bad``
     - the digest comparison on a layout with one wire moved, and the freeze check on a change with one cell moved, must fail

The drill
---------

The drill adds six registers, the two top-code tests of the pool (``u_pool.top_first`` and ``u_pool.top_later``) and the flags of ``u_sequencer.top_flags``, and changes 16 sinks: the new registers' data and reset inputs and the data inputs of the status register's bits 19:16. Release 1.2 keeps those four bits as registers that hold zero, and the drill uses them as its status bits, so it takes six spare flip-flops. The register stage in the pool splits the cone, which was 15 levels deep through x1 spares 150 um apart and missed setup by 2.443 ns in every binding tried (runs e1 to e5). Its cones now hold 145 gates, 13 levels deep at most. Run e6 (``runs/r19_drill.rst``) binds them to 137 spare gates, 6 spare flip-flops and 137 spare buffers, changes 450 nets (280 of them new) with 104.5 mm of wire, alters Metal1 to Metal5 and Via1 to Via4 alone, and meets setup at the slow corner with +0.333 ns at sign-off and +0.114 ns with the fill.

Sign-off of cpe_stripe_eco (``signoff/cpe_stripe_eco.toml``) reads the patched RTL, the patched RTL's synthesis as its synthesized netlist, the changed layout, and the released DEF as the start of its frozen check, which holds ports, pins, pin order, outline, base layers and the clock tree, and every wire, via and fill shape from Metal1 to TopMetal1 but those of the nets that the change rewires. ``make eco-check`` writes those nets, and the fill, into ``build/eco/frozen.toml``, which the configuration includes, after it has checked that no other net differs from the release.
