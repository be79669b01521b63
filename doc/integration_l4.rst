Integration of cpe_stripe_l4
============================

cpe_stripe_l4 is the four-lane derivative of cpe_stripe for the smaller microcontroller's NPU. Four copies abut in one row from west to east, all in orientation R0, and carry the same stripes, halo link, streams and configuration as four copies of cpe_stripe. It computes one group-row of 16 columns by 4 channels at a time, so an output row of ``Cout`` channels takes ``ceil(Cout / 4)`` group-rows. Its ``WEIGHTS`` packets carry four 32-bit tap words a beat and its egress beats carry four bytes (*Interface of cpe_stripe*, section Four-lane derivative).

Every rule of *Integration of cpe_stripe* holds for the derivative: pins and abstract, clock feed and port budgets, skew between abutted copies, chain configuration, streams, reset, scan, spare cells, the TopMetal2 grid and its feed, metal fill over and beside the copies, and the hand-off views. So do the two changes of release 1.7 at the ports: the fifth ring row of an unpooled later layer after a pooled one, which rejects some passes that release 1.6 accepts, and the ``min(5, H_l)`` first credits on that layer's ``west_credit`` line. This page gives the figures that differ, for release 1.7. The layout is run l9 (RTL frozen at 9c69128, outline frozen at commit 1a5d6c3), built from a clean checkout in the release run of release 1.7, commit 3a93417, which signed off cpe_stripe_l4 (run d9) and cpe_pair_l4 (run q9) and ran the project's checks on both, and the figures below come from that run (``runs/r28_release17.rst``).

Outline and pins
----------------

The outline is 1372.8 x 2745.6 um (3.77 mm2). The pins keep cpe_stripe's edges, layers and widths: ``core_clk`` at the centre of the north edge (x 686.64 um, Metal4), the other north pins on Metal4 east of the row buffers (x 1003 to 1343 um), the south pins on Metal4 west of the weight store (x 30 to 539 um), and the halo pins on Metal3 at the same heights on the west and east edges (``west_halo_valid`` and ``east_halo_valid`` at y 1757.7 um, ``west_credit[0]`` and ``east_credit[0]`` at y 1687.1 um). Take every pin's place from ``cpe_stripe_l4.lef``. Each east pin lies at its west partner's height, layer and width, so two copies join by abutment, 29 of 29 pins (check-pair).

The hand-off views carry the module name cpe_stripe_l4, so that one library can hold both macros: ``cpe_stripe_l4.gds``, ``.lef``, ``.v``, ``_slow.lib``, ``_typ.lib``, ``_fast.lib``, their SPEF files, ``cpe_stripe_l4_latency_<corner>.tcl``, ``cpe_stripe_l4.sdc``, ``cpe_stripe_l4_shift.sdc`` and ``cpe_stripe_l4_spares.csv``. ``make LEVEL=cpe_stripe_l4 handoff`` writes them to ``build/l4/views/``.

Clock
-----

Balance your tree against the mean register arrival of each copy from its ``core_clk`` pin, which the latency files give as 2.266, 1.482 and 1.025 ns at the slow, typical and fast corners. Insertion delay is at most 2.640 ns and skew over the register and SRAM clock pins 0.442 ns (slow corner, check-clock). The west and east port registers arrive within 0.022 ns of each other at the slow corner. The worst hold slack of the halo hops between two abutted copies, flat with their fill, is +0.401 ns at the fast corner, and that is the skew that you may add between the ``core_clk`` pins of neighbours.

Power
-----

A copy takes 99.3 mW on the workload at the typical corner, 101.7 mW with its fill (sign-off and ``make fill-power``). Its own static drop is 0.125% of 1.2 V. cpe_pair_l4 builds the grid of *Integration of cpe_stripe*, section Power, over a pair of 2,746 um tall copies: TopMetal2 straps 10 um wide with VDD every 60 um and VSS 30 um above it, fed at the west and east edges of the pair. Its drop is 0.260% on VDD and 0.248% on VSS against the share of 0.5%.

Scan and spare cells
--------------------

The flip-flops form 8 chains of 2,074 or 2,075, with the 278 spare flip-flops among them. A load takes 2,075 cycles at 40 ns, 83.0 us. 139 spare clusters of cpe_stripe's mix stand in the base layers, 3,614 cells, every placed cell within 135.6 um of one (check-spares).
