Spare cells of release 1.3
==========================

Run r29 is the first layout of cpe_stripe with spare cells in its base layers, built with ``make gds`` from the RTL of release 1.2 (RTL freeze at commit 2ca474f) on the flow of commit 699ac4a. Its figures come from the flow's logs, the project's checks and sign-off's slack and electrical checks (``signoff run signoff/cpe_stripe.toml --only slack,electrical``). It is not a release run: the whole sign-off, DRC and LVS were not run on it.

Spare stage
-----------

The spare stage runs between the first global placement and the stitching of the chains. It finds the control units' regions on tiles of 157 x 150 um from their registers, lays a 200 um grid over the core and a 150 um grid over those tiles, and places a cluster of the mix at each point. From its log::

    spares: 25 cells a cluster in 3 rows, 32.16 x 11.34 um
    spares: u_sequencer has 1263 registers, its region 14 tiles of 157 x 150 um
    spares: u_ingress has 685 registers, its region 13 tiles of 157 x 150 um
    spares: u_requant has 4789 registers, its region 20 tiles of 157 x 150 um
    spares: u_egress has 3209 registers, its region 19 tiles of 157 x 150 um
    spares: 155 grid points, coarse pitch 196.2 x 197.0 um
    spares: 147 clusters on the grid, 26 points moved off keep-outs, 8 of them dropped beside a cluster
    spares: 4 clusters added for the reach, farthest sample 137.4 um from a cluster
    spares: 151 clusters, 302 flops, 53973 um2, 1.09% of the core

The first attempt stopped in the spare stage. A row sample at x 17, y 2750 um lay 177 um from the nearest cluster, and no cluster fitted nearer. It stood in a pocket of 20 x 13 um between the core's west edge and the blocked gap between the lower row buffers of bank 0 and the upper ones of bank 1, which held four inverters in release 1.2. The floorplan now blocks such a gap up to the core's edge when it ends within 21 um of it, which took those two pockets out, and the stage then placed every cluster.

The stitch stage takes the spare flip-flops into the chain of their band::

    stitch: chain lengths 2907 2908 2908 2908 2907 2908 2908 2908
    stitch: spare flops by chain 42 32 36 34 46 40 36 36

Repair leaves the tie nets alone, since they and the spare gates are dont_touch, and sign-off's fanout check passes, since a constant net is not checked (``tools/logs/r17.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r27)
     - Run r29
   * - clusters, spare cells
     - none
     - 151, 3,775 (53,973 um2, 1.09% of the core)
   * - farthest placed cell from a cluster's centre (check-spares)
     - none
     - 139.4 um, ``_136072_`` at x 10.8, y 1392.9 um
   * - utilization, routed, with and without spare cells (check-utilization)
     - 66.6%
     - 67.72% and 66.63%
   * - utilization, placed, with and without spare cells (check-floorplan)
     - 63.7%
     - 64.95% and 63.86%
   * - scan chains (check-scan)
     - 8 of 2,870
     - 8 of 2,907 or 2,908, 302 spare flip-flops among them
   * - setup slack, func, slow, sign-off
     - +0.291 ns
     - +0.269 ns
   * - setup slack, func, typical and fast, sign-off
     - not recorded
     - +1.621 and +2.100 ns (``rst_n`` to the reset bypass)
   * - recovery slack, func, slow, typical and fast, sign-off
     - not recorded
     - +0.531, +1.498 and +2.021 ns
   * - hold slack, func, slow, typical and fast, sign-off
     - +0.046 ns at fast
     - +0.165, +0.098 and +0.050 ns
   * - slack in scan shift, sign-off
     - not recorded
     - setup +33.819 ns and recovery +15.256 ns at slow, hold +0.165, +0.098 and +0.050 ns at slow, typical and fast
   * - setup at slow and hold at fast with the fill grounded (check-fill-timing)
     - +0.109 and +0.080 ns
     - +0.101 and +0.069 ns
   * - slew, capacitance and fanout, sign-off electrical
     - pass
     - pass, worst fanout 8 of 8
   * - insertion delay, slow, typical, fast (check-clock)
     - 2.694, 1.716, 1.156 ns
     - 2.662, 1.705, 1.152 ns
   * - skew, slow, typical, fast (check-clock)
     - 0.373, 0.232, 0.152 ns
     - 0.403, 0.251, 0.156 ns
   * - west and east port registers, spread at slow (check-clock)
     - not recorded
     - 0.017 ns
   * - router DRC and antenna violations
     - 0 and 0
     - 0 and 0

Setup at the slow corner lost 0.022 ns. The worst path now runs in the egress, from ``u_egress.read_pointer[5]`` through the repair's buffer tree of the read pointer to ``u_egress.m_axis_tdata[22]``, over about 400 um of the egress region. None of its cells stands in a cluster, and the nearest cluster to any of them is 18 to 90 um away, so the clusters did not take its place. The loss follows from the placement that the spare cells and the blocked pockets moved, and the slack stays positive at every corner in both modes, so nothing was changed for it. The 302 spare flip-flops add sinks to the tree, and skew at the slow corner rose by 0.030 ns, within the limit of 0.6 ns.

Checks
------

``make check-floorplan check-floorplan-bad check-scan check-scan-bad check-spares check-spares-bad check-utilization check-clock`` passed, each bad-input target failing as it must, and so did ``make check-utilization-bad`` and ``make check-fill-timing``, which times both modes at every corner with the fill grounded and without it. check-spares found every cluster complete and every spare connection as planned. check-spares-bad opened a spare gate's input, removed a spare cell and took a spare flip-flop off its chain in a copy of the DEF, and the check failed on each::

    FAIL spare_109_127 holds 0 sg13g2_xor2_1, the mix has 1
    FAIL spare_109_107_nand2_1_0 input A is not tied low by its cluster's sg13g2_tielo
    FAIL spare_109_146_sdfrbpq_1_0 is on no scan chain
    FAIL spares: 3 checks failed

Sign-off's placement, macros, grid, routing, antenna and clocks checks, those of CI's layout target, also pass on this layout (``--only placement,macros,grid,routing,antenna,clocks``). Its routed wire length is 8.555 m, 2.3% more than the 8.365 m of release 1.2. The routed netlist is proven equal to the RTL (``make equiv``), and the four-state reset simulation passes (check-reset).

The final DEF of run r29 has the SHA-256 digest ``a96871b9cc626e63715b387f37f5a74e1486e976200fcf10795a1058c36900f6``. A rebuild after the last change to the spare stage, which only renamed a word of its log, gave the same digest.

Not run on this layout: the rest of sign-off (equiv, rtl, structure, crossings, power, IR drop, DRC and LVS among its checks), the other project checks, the hand-off views other than the spare list, and cpe_pair. The routed utilization of 67.72% leaves 0.28 points under the limit of 68%, so any later growth of the placed cells must be watched.
