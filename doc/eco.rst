Metal-only changes of cpe_stripe
================================

A released cpe_stripe can take a late functional fix in its metal masks alone. Its base layers hold spare cell clusters (see *Specification of cpe_stripe*, section Spare cells), and ``make eco-layout`` turns an RTL change into new wiring between those spares and the released cells. No cell is added, moved, resized or removed, so the front-end masks stay as they were and only the masks from Metal1 to TopMetal1 and their vias are recut.

The flow is proven on a drill change that is signed off as its own level, cpe_stripe_eco, and never shipped. The drill is specified in *Interface of cpe_stripe*, section Drill level.

Writing a change
----------------

A change is a patch against ``rtl/`` kept in ``eco/``. ``make eco-rtl`` applies it to a copy of the RTL in ``build/eco/rtl``, and ``rtl/`` stays as it was released, so that ``make`` still rebuilds the released layout. Write the patch so that every register of the release keeps its name and so that a changed register's next state depends on as few registers as the function allows. Logic that is only reached in states that the design never enters still costs spares, because the change is taken register by register. The drill's status bits, for example, load with ``PASS_DONE`` and clear when the beat is taken, instead of being written by every status beat. That took the change from 232 to 166 gates on the plan's spare types, because the status bits no longer depend on the conditions of every other status beat.

The change's synthesis
----------------------

The patched RTL is synthesized twice. ``make eco-synth`` runs the release's synthesis on it, and sign-off's equivalence compares the changed layout with that netlist. ``make eco-spare-synth`` synthesizes both the release RTL and the patched RTL onto the spare types alone (the cluster mix ``spare_mix`` in ``flow/settings.tcl``), with every register kept under its RTL name.

``make eco-cones`` then finds what changed. Registers match by name in the two spare syntheses. A sink (a register, clock gate or macro input, or an output port) has changed when its cone back to register outputs, ports and macros differs in structure and also gives other values on 16,384 random vectors, drawn with different biases so that wide AND and OR terms are exercised. The random comparison can miss a change that only a rare input pattern shows, so the flow does not rest on it: sign-off's equivalence and rtl checks of cpe_stripe_eco prove the changed layout against the patched RTL. The report ``build/eco/cones.rpt`` counts the changed cones by type and by depth from a register before any spare is bound.

Binding and routing
-------------------

``make eco-digest`` first compares the rebuilt release DEF and GDS with the digests in ``runs/release_digests.txt``, which the release record gives, and stops on any difference. The change therefore starts from the layout that was shipped, and a later edit of a flow input, a tool or the kit that moves the rebuild stops it.

``scripts/eco/bind.py`` (``make eco-bind``) binds the cones to the released layout:

- Buffers that synthesis put into the cones are left out.
- A changed sink whose net already feeds the same pin of an unchanged register takes that register's net in the layout. This is how a new flip-flop gets its reset from the reset tree.
- Every other gate and every new register settles between its fan-in and fan-out, and is bound to the nearest free spare of its type. A spare is free while its inputs lie on a tie net and its output drives nothing.
- A new net that reaches more than 800 um from its driver gets a spare ``sg13g2_buf_8`` or ``sg13g2_buf_4`` every 600 um along its way, because the x1 spares allow 0.3 pF.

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

Sign-off of cpe_stripe_eco (``signoff/cpe_stripe_eco.toml``) reads the patched RTL, the patched RTL's synthesis as its synthesized netlist, the changed layout, and the released DEF as the start of its frozen check, which holds ports, pins, pin order, outline, base layers and the clock tree.
