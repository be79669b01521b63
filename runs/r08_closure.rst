Closure of the clock, the ECO and the pair's constraints
========================================================

Run r19 is the layout of cpe_stripe after the closure changes LY-7 to LY-11 of the design review, on the frozen RTL (87fd1f2) and outline. Each change came from a figure of run r17 or r18, or from a failure seen while making it. The layout was rebuilt from synthesis for each change, since the whole flow takes about two minutes, and was judged with sign-off's layout, slack and clock checks, the project's checks and the pair's timing. The last rebuild is that of commit 90977cb.

Port registers
--------------

The project's clock check of run r17 read the west and east port registers 0.123 ns apart at the slow corner, against the plan's 0.1 ns. The stock tree is built over every register at once, and the port registers were scattered: the west tag and credit registers sat near the middle of the die, 800 um from their pins, and the east data registers 600 um north of theirs. The registers are now held at their pins during global placement and clocked from a branch of their own (plan, Clocking).

The first branch was tapped by the arrival that the tree had while the branch's root hung on the clock pin, whose wire slowed the whole tree, and it landed 0.33 ns after the register mean. Timed apart, it landed 0.21 ns before it, because the tree's levels lie about 0.2 ns apart. The tap is now chosen by timing each of the eight best ranked nets while it carries the branch, and an early branch takes buffers ahead of its root::

    cts: branch on clknet_leaf_2_core_clk lands -0.232 ns from the register mean
    cts: branch on clknet_8_1_0_core_clk lands +0.374 ns from the register mean
    cts: port branch trimmed by buffer 0, -0.133 ns from the register mean
    cts: port branch trimmed by buffer 1, -0.033 ns from the register mean

SRAM clocks and the ECO
-----------------------

With the port registers held, the placement moved and routed setup fell to +0.04 ns at nominal RC. The weight store's read data had been buffered by repair, so the clock stage found no read register on the data nets and hung both weight SRAM clocks on input register leaves 0.4 ns later than the read registers. The stage now follows buffers, and takes the net with room on or one level above the read registers' leaves whose clock arrives first. Routed setup came back to +0.20 ns at nominal RC.

Sign-off's slow corner then read -0.045 ns on a row buffer write-data path that runs two ``sg13g2_buf_1`` into 150 fF each, because sign-off times the slow corner at max RC (capacitance 12% up) and the flow had judged it at nominal RC::

    fail setup/func/slow_1p08V_125C: -0.045178 ns (at least 0), u_rowbuf.drain_lane[1]$_DFFE_PN0P_/Q to
         u_rowbuf.g_bank[0].g_sram[0].input_write_data[1]$_DFF_PN0_/D; 1 of 46598 endpoints miss

The ECO stage now reads the extraction at each corner's scaled RC, as sign-off does, and repairs and routes again when setup is under 0.1 ns or hold under 0.02 ns::

    eco: routed slack -0.211 setup, 0.058 hold
    eco: final slack 0.110 setup, 0.060 hold

Views and the pair
------------------

The views, the flat pair timing and the project's timing checks read the kit's own standard-cell Liberty, which is slower than the platform's copy that the flow and sign-off read. Flat timing of the pair read -0.171 ns at the slow corner on a requantizer path that sign-off passes; with the platform's Liberty on the same parasitics it read +0.112 ns. Every timing script now reads the platform's Liberty.

Each view's SPEF is now extracted at its corner's RC as sign-off does it (capacitance 12% up at slow and down at fast), and each Liberty view is written from its own corner's file. On the layout of run r17, before the other changes, this moved the slow view's worst clock-to-output from 3.382 to 3.561 ns and the fast view's least from 1.267 to 1.208 ns. check-liberty stayed within 2.8 ps (slow), 1.7 ps and 1.2 ps of flat timing, and flat pair timing went from +0.183 to +0.170 ns of setup at slow and from +0.061 to +0.050 ns of hold at fast.

Sign-off of the pair through the views counted the port budgets from the ``core_clk`` pin, since the copies' registers lie inside their views (run p3, two ``tool:`` rows). The pair's ports are now timed against a virtual clock whose latency is the clock's arrival at the copies' pins plus their mean register arrival from the views, derated as the trees are. The first version left out the pair's clock feed, 0.26 ns at the slow corner, which made the pair's input budgets weaker than the specification's, and the review found it (design review, closure). Sign-off's slack, sdc, constrained, exceptions, clocks and electrical checks of the pair pass with the feed included (setup +0.903 ns, hold +0.116 ns), and the two ``tool:`` rows are gone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17 (sign-off r18)
     - Run r19
   * - west and east port register spread, slow, typical, fast
     - 0.123, 0.085, 0.067 ns
     - 0.023, 0.016, 0.012 ns
   * - port registers against the register mean, slow
     - not measured
     - -0.027 ns (2.219 against 2.246 ns)
   * - insertion delay, slow, typical, fast
     - 2.343, 1.575, 1.125 ns
     - 2.553, 1.747, 1.279 ns
   * - skew, slow, typical, fast
     - 0.339, 0.219, 0.161 ns
     - 0.381, 0.265, 0.221 ns
   * - setup, hold, sign-off
     - +0.198, +0.063 ns
     - +0.106, +0.055 ns (slack check alone)
   * - utilization
     - 65.8%
     - 65.5%
   * - pair flat timing, func: slow setup, fast hold
     - +0.183, +0.061 ns
     - +0.110, +0.060 ns
   * - halo hops, fast hold, flat (east data, west credits)
     - +0.519, +0.401 ns
     - +0.429, +0.446 ns
   * - pair through the views, sign-off: setup, hold
     - -0.762, -1.655 ns
     - +0.903, +0.116 ns

The insertion delay grew by 0.2 ns with the SRAM clocks taken higher in the tree and the branch's tap, and stays under the 3.0 ns limit. Setup lost 0.09 ns against run r18 to the new placement and is repaired by the ECO. The hop hold at the fast corner moved from one direction to the other, as the spread that favoured the credits is gone.

Not run on this layout: DRC, LVS, power and the drop of either level, the gate-level simulation and the whole sign-off of either level. They run in the release run.
