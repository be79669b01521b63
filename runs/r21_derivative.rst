Four-lane derivative cpe_stripe_l4
==================================

Runs l1 to l4 are the first layouts of cpe_stripe_l4, the same stripe engine built with ``LANES = 4`` and the names cpe_stripe_l4 and cpe_pair_l4 (``make LEVEL=cpe_stripe_l4 gds``, build in ``build/l4/flow``, 8 threads, seed 1). The derivative takes cpe_stripe's flow scripts unchanged and reads its own settings from ``flow/cpe_stripe_l4.tcl``. Run d1 is the first whole sign-off of run l4's layout. Runs r32 and e9 rebuild release 1.3's macro and drill from the same sources with ``LANES = 8``.

Synthesis
---------

The derivative's RTL freeze is commit d90ac20. Synthesis gives 71,869 cells and 16,222 registers (71,858 cells by sign-off's count), against 118,186 cells at eight lanes. A run that keeps the hierarchy gives the cells by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at LANES 4
   * - MAC array
     - 32,647
   * - requantization
     - 17,608
   * - egress
     - 6,806
   * - sequencer
     - 6,103
   * - row buffers
     - 3,359
   * - halo receiver
     - 1,526
   * - ingress
     - 1,325
   * - activation window
     - 948
   * - pooling
     - 765
   * - halo transmitter
     - 540
   * - weight store
     - 371
   * - top level
     - 783

The hierarchical run counts 72,784 cells in all. The MAC array halves with the lanes, while the requantization, the egress and the control units keep most of their size, so the macro comes to 61% of cpe_stripe's cells, not the 60% that the requirements' rule of thumb gives.

Layout runs
-----------

Run l1 took cpe_stripe's settings but the top and an empty ``die_width``, so the floorplan sized the die from the netlist at 66% with cpe_stripe's repair growth of 9%. It gave 1344.0 x 2688.0 um. The routed block came out at 69.23% with spare cells, over the limit of 68%, and its insertion delay at the slow corner was 3.077 ns::

    clock (check on final.def): insertion slow 3.077 ns FAIL (> 3.0), typ 1.944, fast 1.368

Two causes were read from the tree. The second weight SRAM's clock pin hung on a net whose leaves lay on both sides of the macro, which put them 0.25 ns after the rest of the tree. The port registers' branch had tapped a weak leaf buffer ahead of a MAC column group's clock gate, whose 704 registers then arrived 0.15 ns late. The clock stage now passes over any net for an SRAM clock pin, and any tap for the port branch, that would put its sinks more than 0.02 ns past the tree's latest sink (``sram_clock_margin``). cpe_stripe leaves the margin empty, and its branch tap already meets the rule, so its layout is unchanged (run r32). The routed cells grew 13.5% over the synthesized and scan cells, against 9% at cpe_stripe, because the trees, port buffers and hold cells follow the registers and SRAM pins, which shrink less than the MAC array. Run l2 sized the die with 13.5% and got 1372.8 x 2745.6 um.

Run l2 overflowed global route by 3,945 tracks over the adjusted capacity (none over the raw capacity), all vertical, in the gap between the row buffer columns and in the span of 380 um east of the row buffers, where the requantizer's 64-entry parameter table and its gated clocks had been packed at a target density of 0.72. Three trials at global route each changed one setting. A wider gap between the row buffer columns cleared the gap and left the east span. A target density of 0.66, the utilization that the die is sized for, spread the table and took the overflow to 2,122 tracks. Both together packed the table back into the narrower east span (3,313 tracks). Run l3 took the density of 0.66.

Run l3's spare check found one hold cell 151.1 um from the nearest cluster, against the limit of 150 um, because the spare stage samples every fourth row and rows under the halo store are cut. Run l4 places clusters to 130 um, 20 um inside the limit. Every router DRC violation was cleared in detailed routing and the ECO stage in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS route / ECO (ns)
     - Hold (ns)
     - Overflow
     - Placed + spare cells
     - Utilization with / without spares
     - Insertion delay, slow
   * - l1
     - first run, cpe_stripe's settings
     - +0.22 / +0.105
     - +0.052
     - 1,938
     - 89,380 + 3,120
     - 69.23% / 67.97%
     - 3.077 ns
   * - l2
     - growth 13.5%, SRAM clock and branch rule
     - +0.47 / +0.134
     - +0.067
     - 3,945
     - 89,134 + 3,068
     - 66.34% / 65.15%
     - 2.739 ns
   * - l3
     - target density 0.66
     - +0.34 / +0.101
     - +0.044
     - 2,122
     - 90,636 + 3,016
     - 66.68% / 65.51%
     - 2.548 ns
   * - l4
     - spare reach 130 um
     - +0.35 / +0.109
     - +0.083
     - 1,766
     - 90,873 + 3,588
     - 66.88% / 65.48%
     - 2.787 ns

WNS is at the slow corner in functional mode, from the flow's extraction after detailed routing and at sign-off's scaled RC with the fill grounded after the ECO. Run l4 has 138 spare clusters (276 spare flip-flops, 1.39% of the core), every placed cell within 136.6 um of a cluster, and 8 scan chains of 2,062 or 2,063 flip-flops. Its skew is 0.311, 0.214 and 0.164 ns at the slow, typical and fast corners, and the west and east port registers lie within 0.019 ns at the slow corner.

The outline was frozen after run l4 at 1372.8 x 2745.6 um (3.77 mm2, commit 1a5d6c3), with the derivative's RTL at commit d90ac20. That rebuild, from synthesis on, gave run l4's DEF and GDS byte for byte.

.. image:: l4_nofill.png
   :alt: Run l4 without its fill, north at the top: placement density, the eleven SRAMs, clock gates and spare clusters
   :width: 300

.. image:: l4_final.png
   :alt: Run l4 routed and filled, north at the top
   :width: 300

Sign-off of run l4 (run d1)
---------------------------

Run d1 is ``signoff run signoff/cpe_stripe_l4.toml`` on run l4's layout, not a release. It reached every check. It failed on two, both answered since::

    PASS  slack        39 of 39 items passed, 337 s
    PASS  clocks       10 of 10 items passed, 886 s
    PASS  power        3 of 3 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1255 s
    FAIL  mutants      0 of 2 items passed, 1446 s
            fail all: 0 % (at least 85), 0 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  rtl          7 of 7 items passed, 1511 s
    PASS  lvs          12 of 12 items passed, 1566 s
    PASS  drc          3 of 3 items passed, 3434 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cpe_stripe_l4: run once with --record, and commit it
    SIGNOFF FAIL cpe_stripe_l4 (not signed off): 28 passed; failed: mutants, record

Sign-off finds a macro's module by its name in the source text, and the RTL named its top modules through a define, so each mutant was compiled beside the original module, which the bench then ran. Commit d90ac20 spells the derivative's names in the RTL under the build option ``CPE_L4_NAMES``, and the netlists of both widths stay byte for byte as they were. Sign-off's mutants of cpe_stripe_l4 then pass (28 of 30 over all modules and 19 of 20 in control logic with the default draw, ``tb/README.rst``). The record check needs the level's first record, which a ``--record`` run writes into ``runs/signoff.csv``.

Sign-off's DRC ran the kit's main deck and its extra rules (not a release, so they are included) on the filled GDS in 57 minutes, with no marker. LVS is clean. Figures of run d1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run d1
   * - setup slack, slow corner, OCV and 200 ps uncertainty
     - 0 ns
     - +0.270 ns (unfilled layout, sign-off's extraction)
   * - hold slack, fast corner
     - 0 ns
     - +0.079 ns
   * - power on the workload, typical corner
     - 120 mW
     - 100.1 mW
   * - cells
     - 126,000
     - 71,858 synthesized
   * - die
     - 4.5 mm2, height twice width
     - 3.769 mm2, aspect 2
   * - row_cycles, Cin 32; cin1_row_cycles
     - 288; 16
     - 288; 16
   * - DRC, LVS
     - clean, no waiver
     - clean with the main deck and the extra rules; clean

Run d2
~~~~~~

Run d2 is the whole sign-off again at commit 04b27e9, after the RTL spelled the derivative's names and the level's first record was written, on the same layout. It is not a release. It gives SIGNOFF PASS, every check passed or not applicable, with run d1's figures::

    PASS  mutants      2 of 2 items passed, 571 s
    PASS  lvs          12 of 12 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 3483 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cpe_stripe_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC again ran the extra rules with the main deck, with no marker. Mutants catch 28 of 30 over all modules and 19 of 20 in control logic.

Release 1.3 from the same sources (runs r32 and e9)
---------------------------------------------------

Every RTL edit of the derivative folds to the release's logic at eight lanes. After each RTL commit, synthesis of the 8-lane build was compared with release 1.3's netlist and found byte for byte equal. Run r32 rebuilt cpe_stripe with ``make gds`` at commit b7e8add, after the flow's level settings and the clock stage's new rule, and ``make eco-digest`` found its layout equal to the release::

    eco-digest: build/flow/final.def matches the released def
    eco-digest: build/flow/final.gds matches the released gds

Run e9 rebuilt the drill with ``make eco-layout`` at commit f424fb5 on that layout. Its DEF and GDS are byte for byte those of the release run's drill (GDS sha256 c0f6bedf...). Sign-off's DRC of cpe_stripe_eco with the kit's extra rules, which had never run on the drill's layout, ran on that GDS (``signoff run signoff/cpe_stripe_eco.toml --only drc``, not a release) and passed with no marker over 862 rules in 78 minutes.

Not run
-------

No release sign-off of any level was run, and ``make signoff`` was not run whole. The pair cpe_pair_l4 and the project's checks on the derivative are recorded in ``r22_pair_l4.rst``.
