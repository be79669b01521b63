Power recovery with clock gates
===============================

Runs r23 to r25 took cpe_stripe from 202.7 mW to about 152 mW on the workload at the typical corner, at the same clock, outline and function. Run r23 is the first layout of the gated RTL (commit 2ca474f, flow of commit 4fb7d92). Run r24 adds the planned reset tree (commit a277aa5). Its sign-off run, not a release, passed every check up to and including lvs, and its DRC with the kit's extra rules was stopped after 35 minutes, without a verdict, to leave the machine to the release run. Run r25 adds the trimmed fill (commit c50823a) and was checked with the project's checks. Run t1 is run r24 with ``sg13g2_buf_2`` allowed in the clock tree, and was rejected. The release run of these changes is recorded in ``runs/r16_release.rst``.

Cause
-----

``make power-report`` on sign-off's power run of release 1.1 (run r22) split its 202.7 mW as follows. Of the 22,960 flip-flops, 15,270 took the clock in every cycle, and registers clocked in more than 90% of cycles whose data changed in less than 10% of them took 60.8 mW, 30% of the total::

    kind                         cells          mW       %
    flip-flops, clock pins       22960      95.363    47.1
    flip-flops, data                        18.168     9.0
    clock tree                    5954      39.778    19.6
    clock gates                    148       0.371     0.2
    other logic                 282499      41.795    20.6
    SRAMs                           11       7.159     3.5

    group                                                         flops         mW       %
    u_mac_array.gen_group.gen_column.gen_lane.u_mac.shadow         3072     20.688    10.2
    u_requant.gen_lane.partial                                      952      6.315     3.1
    u_pool.even_pairs                                               512      3.413     1.7
    u_requant.gen_lane.product                                      328      2.179     1.1
    u_requant.next_entry                                            320      2.159     1.1
    u_ingress.skid                                                  390      2.104     1.0

The MAC shadows change at the capture and during the 16-cycle drain, 17 of every 288 cycles. The requantization stages hold a column in 16 of 288 cycles, its parameter sets load a few times per output row, and the layer configuration loads during the check of a pass.

Fix
---

Commit 2ca474f gates these groups on their load conditions, 20 gates more than release 1.1, as the plan's clocking section lists. Every enable comes from registers. The shadow registers keep their next state (the capture or the shift), and an assertion in ``cpe_mac_array`` checks that every shadow holds zero whenever its gate is shut, so that the stopped shift would load the same value. With the gate closing one drain cycle early, the assertion fails all 12 bench runs::

    %Error: cpe_mac_array.sv:157: Assertion failed in cpe_stripe_tb.dut.u_mac_array.gen_group[0].gen_column[0].gen_lane[0].shadow_idle_zero: 'assert' failed.

Removing the hold multiplexers of the gated registers took synthesis from 122,034 to 118,197 cells with the same 22,960 registers.

The stitch stage takes each clock group whole in serpentine order, so that chains cross from one gate's branch to another's 526 times, against 7,598 times in release 1.1. The clock stage traces every SRAM clock pin back to ``core_clk`` through buffers alone, and all 12 pass. Run r24 builds the reset tree from the synchronizer by plan (eight levels to every register, 3,308 buffers), and run r25 trims fill to the keep-outs instead of removing whole shapes.

Power
-----

The figures are from sign-off's power run and ``make power-report``, at the typical corner on the workload.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (r22)
     - r23
     - r24
   * - flip-flops, clock pins
     - 95.4 mW
     - 55.4 mW
     - 55.4 mW
   * - flip-flops, data
     - 18.2 mW
     - 18.8 mW
     - 18.8 mW
   * - clock tree
     - 39.8 mW
     - 26.8 mW
     - 28.0 mW
   * - clock gates
     - 0.4 mW
     - 0.4 mW
     - 0.4 mW
   * - other logic
     - 41.8 mW
     - 41.5 mW
     - 41.9 mW
   * - SRAMs
     - 7.2 mW
     - 7.2 mW
     - 7.2 mW
   * - total
     - 202.7 mW
     - 150.1 mW
     - 151.8 mW

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (r22)
     - r24
     - Saving
   * - u_mac_array
     - 68.4 mW
     - 50.6 mW
     - 17.8 mW
   * - u_requant
     - 14.9 mW
     - 1.6 mW
     - 13.4 mW
   * - u_sequencer
     - 8.4 mW
     - 6.0 mW
     - 2.3 mW
   * - u_pool
     - 4.5 mW
     - 0.6 mW
     - 3.9 mW
   * - u_ingress
     - 4.0 mW
     - 2.2 mW
     - 1.8 mW
   * - u_rowbuf, u_weight_store, u_act_window, u_egress, halo link
     - 20.9 mW
     - 20.8 mW
     - none
   * - unnamed logic and the clock tree
     - 81.6 mW
     - 70.0 mW
     - 11.6 mW

The gated groups saved 39.3 mW at the registers against the 39.6 mW of the plan's budget, and the tree 11.8 mW against about 13 mW. The registers clocked while idle fell from 9,242 flip-flops and 60.8 mW to 2,668 and 17.3 mW. The largest left are the SRAM input and read registers (4.3 mW), the ingress port registers (0.8 mW) and the halo transmitter's capture registers (0.9 mW), which stay free, and small sequencer fields of under 0.45 mW each.

Other power
-----------

The SRAM enables of release 1.1 already select a macro only for a word that is used, and were left as they are. In the activity of run r24 each weight SRAM is read in 47% of cycles, one tap word a cycle between the two while the array is busy, and both are written together because each write carries a pair of tap words. The first row-buffer bank is read in 30% of cycles and written in 10%, 86 reads per 288 cycles against the 96 row words of a 3-row window over 32 channels less the zero rows at the edges. The second bank is idle on this one-layer workload and takes no power. The halo store is written in 10% and read in 30% of cycles. The gates on the requantization and pooling stages hold their data steady while idle, so their logic does not toggle.

Clock tree
----------

The tree was rebuilt with the gates in. Run t1 allowed ``sg13g2_buf_2`` in the tree as well and gained 1.2 mW in the tree for 0.20 ns of slow insertion delay, which left 0.10 ns to the limit, so the tree keeps ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The figures are from check-clock with the fill grounded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r21)
     - r24
     - t1
   * - insertion delay, slow, typical, fast
     - 2.618, 1.680, 1.169 ns
     - 2.694, 1.716, 1.154 ns
     - 2.896, 1.854, 1.260 ns
   * - skew, slow, typical, fast
     - 0.396, 0.251, 0.188 ns
     - 0.373, 0.232, 0.149 ns
     - 0.383, 0.222, 0.149 ns
   * - west and east port registers, slow, typical, fast
     - 0.019, 0.012, 0.009 ns
     - 0.027, 0.018, 0.012 ns
     - 0.019, 0.013, 0.009 ns
   * - gate lead over its registers, slow
     - not measured
     - 0.669 to 1.223 ns
     - 0.644 to 1.160 ns
   * - tree power
     - 39.8 mW
     - 28.0 mW
     - 26.8 mW

The gate leads at the typical and fast corners in run r24 were 0.423 to 0.769 ns and 0.279 to 0.508 ns. Sign-off times each gate's enable against its earlier edge, and the worst, the enable of the shadow gate of column group 0, has 1.055 ns at the slow corner and 4.250 ns at the fast one.

Hold and reset
--------------

Hold repair at the clock stage inserted 823 buffers in run r24 against 963 in release 1.1, and the ECO 5 more. Sign-off's hold slack at the fast corner, with 0.05 ns of uncertainty, was +0.058 ns in run r23 and +0.046 ns in run r24 in both modes, against +0.049 ns in release 1.1, and its setup slack +0.289 ns and +0.291 ns at the slow corner. Utilization after the ECO is 66.6%.

The reset tree's recovery and removal slack in sign-off, functional mode, from the second stage of the synchronizer to the worst register:

.. list-table::
   :header-rows: 1

   * - Corner
     - Recovery, 1.1
     - Recovery, r24
     - Removal, 1.1
     - Removal, r24
   * - slow
     - 0.654 ns
     - 3.062 ns
     - 1.216 ns
     - 2.035 ns
   * - typical
     - 2.826 ns
     - 4.200 ns
     - 0.718 ns
     - 1.219 ns
   * - fast
     - 4.030 ns
     - 4.848 ns
     - 0.460 ns
     - 0.776 ns

In scan shift ``rst_n`` reaches every register through the bypass and the tree, and recovery against the 20 ns bound had 15.056 ns at the slow corner. Removal is not timed in shift, as the constraints say. The path from ``rst_n`` to the synchronizer keeps 0.507 ns of recovery at the slow corner against its 3.0 ns bound.

Function
--------

The benches of both levels pass on the RTL, and sign-off's gatesim passes on the synthesized and the routed netlist of run r24. The project's equivalence check proves the routed netlist of run r25 equal to the RTL, and sign-off's equiv and rtl checks pass on run r24. ``make formal`` proved the halo link's nine properties and covers on the gated RTL (run v2, 6 min 44 s), whose link modules did not change. A check of the routed netlist of run r25 against the RTL of release 1.1 ended without an answer, because the gated stages hold values that the free ones overwrite, so 7,135 registers have no partner. The outputs' equality with release 1.1 rests on the benches, which compare every output beat with the reference model.

Mutants ran on the gated RTL at both levels with the default draw and with ``--seed 2``, and again after the new case ``fused4_groups`` (``tb/README.rst``). The stripe passes both draws, and its one survivor that an input can reach, in the layer configuration, is caught by the new case. The pair passes its default draw and catches 24 of 30 with ``--seed 2``, against a bar of 26. Its new survivor, skid entry 0 without reset, changes no output, because an entry is read only after it is written.

Synthesis now warns (FLOW-064) that, in runs from power-up, the cells give an unknown at the weight SRAM's input where the RTL has a value, and names the ingress skid's read pointer as the select. The warning is new with the gated skid entries. The read pointer has a reset, and the project's four-state simulation of reset (check-reset) finds no control output unknown in the 32 cycles after reset on run r24. The log excerpts are in ``tools/logs/r15.txt``.

Not run
-------

DRC with the kit's extra rules has no verdict on runs r23 and r24 (see run r24 above). The layout of run r25, which the release run rebuilt byte for byte, passed them in run r28 (``runs/r16_release.rst``). Sign-off's power does not read the fill. ``make fill-power`` measured it on the release layout, 155.3 mW with the fill grounded (``runs/r16_release.rst``).
