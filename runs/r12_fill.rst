Metal fill of cpe_stripe and timing with it
===========================================

Run r21 is the layout of release 1.1: the frozen RTL (87fd1f2) and outline of release 1.0, laid out again with metal fill in every round of the ECO stage. The layout was rebuilt from synthesis for each change below, since the flow takes under two minutes to the filled database, and judged with the flow's own extraction at sign-off's RC corners (capacitance 1.12 times nominal at slow and 0.88 at fast). The last rebuild is that of commit d2456cf, and later commits change no file that the layout reads. Run f2 is the pair built from its views, filled in its margin and checked across the seam.

SRAM capacitance limit
----------------------

The platform's view of the 256x64 SRAM gives ``A_DOUT`` a ``max_capacitance`` of ``"6.4e-14"`` in a library whose unit is the pF. The timer read it as zero, every ECO log listed the 128 weight read pins as violated at about 10 fF, and repair hung an ``sg13g2_buf_1`` on each pin. Every timing script now reads a build copy of the view with 0.064 pF. The read data then drove the read registers directly, and the ECO's routed slack went from -0.211 to +0.090 ns, unfilled.

Fill in the ECO
---------------

Each round of the ECO now removes the fill, edits and routes, fills Metal1 to Metal5 and TopMetal1 afresh with the router's ``density_fill`` and the rules in ``flow/fill_rules.json``, removes every fill shape that lies in a keep-out, writes the database, DEF and netlist, and only then extracts, because the extraction drops the router's patches. The stop rule and the error on negative slack read the filled slack, and at most three rounds run. Activ and GatPoly fill are added to the GDS alone by the GDS stage. The first filled round read -0.042 ns of setup, and one round of repair brought it to +0.106 ns::

    eco: fill of 772973 shapes, 11183 removed from keep-outs and edges
    eco: round 0 slack -0.042 setup, 0.059 hold filled, 0.043 hold unfilled
    eco: round 1 slack 0.106 setup, 0.082 hold filled, 0.059 hold unfilled

Its worst path ran an ``sg13g2_or2_1`` into 100 fF at 0.63 ns of slew and an ``sg13g2_inv_1`` into 187 fF at 1.17 ns into a write-data register of the row buffers, the path of release 1.0. Repair now keeps every data slew under 0.75 ns at the slow corner. On the final layout the worst filled setup path is a product of the MAC array, from ``activation_broadcast[0]`` of group 2, column 1, through 22 stages of multiplier logic, none of which drives more than 73 fF; the row buffer's write data is no longer among the worst. The worst path of the reset's recovery runs through a chain of 33 buffers that repair built for slew, with about 0.25 ns to spare at the slow corner.

The port registers' branch first landed 0.228 ns after the register mean, because the best untrimmed tap was late and the early taps needed more than the three trim buffers allowed. Each tap is now trimmed before it is compared, with up to six buffers, and the branch lands within 0.025 ns of the mean.

How the extraction sees fill
----------------------------

``make test-fill-extraction`` builds a small case on the kit's technology LEF: a 50 um Metal3 net with a 5 um fill square beside it at 0.42 um, and another under a fill square on Metal4. The router's extraction sees the database's fill, but it counts the square beside the net at 0.1034 fF, 46% of the 0.2246 fF that a grounded wire of the same shape adds and less than the 0.174 fF that a floating square would add, and the square above the net not at all. That is no bound, so every timing extraction of the filled layout (the ECO's rounds, the views and the project's checks) turns the fill into wires of a ground net of its own, in the session only. Grounded fill is the largest load that fill can add and bounds setup. Hold is taken as the worse of the layout without fill and with grounded fill, because fill can slow either the launching or the capturing branch of the clock. The test fails when the squares are moved away (``make test-fill-extraction-bad``).

Sign-off's extraction reads the database without its fill. On the stripe with 259,667 fill shapes from a first trial of ``density_fill``, its SPEF of the slow corner gave every net the same capacitance with the DEF's ``FILLS`` section as without it (1,189.66 pF in all, 144,769 nets both times). Sign-off's slack of cpe_stripe is therefore the unfilled layout's, and ``make check-fill-timing`` stands in for timing with the fill. This was seen on the whole stripe, not on a smaller case.

Clock tree with grounded fill
-----------------------------

With the fill grounded and the project's checks extracting at sign-off's RC (they had read nominal RC at every corner before), the slow insertion delay read 3.040 ns, over the 3.0 ns limit. The latest branch ran through an ``sg13g2_buf_2`` at the eleventh level into 93 fF, at 0.30 ns of slew and 0.39 ns of delay, on a net that the clock stage had given an SRAM clock pin. The tree now takes no ``sg13g2_buf_2``, and the net that takes an SRAM clock pin gets an ``sg13g2_buf_8`` driver. Keeping the fill 1 um off the clock wires was tried first. It brought the insertion delay to 2.81 ns with the layers above and below cleared and to 2.96 ns with the wire's own layer alone, but took Metal2 and Metal3 under their 35% minimum, and was dropped.

Metal5 fill keeps 1.5 um between its pieces, because 5 um squares 0.42 um apart cover 85% of the free area and brought the window maximum to 63.5%, near the 75% rule.

Figures
-------

Figures are from the flow's ECO log and the project's checks on run r21, at sign-off's RC corners, with the fill grounded where the column says filled.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r19, sign-off r20)
     - Run r21, without fill
     - Run r21, filled
   * - setup, functional mode, slow
     - +0.106 ns (sign-off)
     - +0.253 ns
     - +0.106 ns
   * - hold, functional mode, fast
     - +0.055 ns (sign-off)
     - +0.054 ns
     - +0.088 ns
   * - insertion delay, slow, typical, fast
     - 2.553, 1.747, 1.279 ns (nominal RC)
     - 2.434, 1.574, 1.094 ns
     - 2.618, 1.680, 1.169 ns
   * - skew, slow, typical, fast
     - 0.381, 0.265, 0.221 ns (nominal RC)
     - 0.388, 0.256, 0.184 ns
     - 0.396, 0.251, 0.188 ns
   * - west and east port spread, slow
     - 0.023 ns
     - 0.019 ns
     - 0.019 ns
   * - total wire capacitance
     -
     - 1,220.3 pF
     - 1,379.9 pF (+13.1%)
   * - design area
     - 65.5% utilization
     - 3,292,981 um2, 67%
     - the same

Timing with the fill, both modes (``make check-fill-timing``), setup and hold slack in ns without fill and with grounded fill. Every corner also meets Liberty's slew, capacitance and fanout limits with the fill, the worst margins being 0.28 ns of slew and 0.055 pF.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, unfilled
     - Setup, filled
     - Hold, unfilled
     - Hold, filled
   * - functional, slow
     - 0.253
     - 0.106
     - 0.162
     - 0.199
   * - functional, typical
     - 1.460
     - 1.373
     - 0.110
     - 0.134
   * - functional, fast
     - 2.017
     - 1.971
     - 0.054
     - 0.088
   * - scan shift, slow
     - 12.394
     - 11.934
     - 0.162
     - 0.199
   * - scan shift, typical
     - 15.372
     - 15.109
     - 0.110
     - 0.134
   * - scan shift, fast
     - 17.016
     - 16.876
     - 0.054
     - 0.088

Fill raises hold, because the capturing registers' clock is slowed as much as the data, and the unfilled layout binds at +0.054 ns. The capacitance that the fill adds over 148,348 nets (``make fill-capacitance``): median 0.28 fF, 90th percentile 2.39 fF, 99th 13.5 fF, 99.9th 27.8 fF and 70.9 fF at most (``net34294``, 249.1 to 320.0 fF); 6,443 nets gain more than 5 fF, 505 more than 20 fF, and 731 gain nothing. Given the same DEF without its fill section, the measurement stops with ``fill_capacitance: no metal fill`` and exit 1; it has no make target of its own for that bad input.

The copy's GDS, keep-outs and density
-------------------------------------

The GDS stage moves the DEF's fill from the reader's child cell into ``cpe_stripe`` and adds 3,530 units of the kit's Activ and GatPoly pattern, 1 um off the SRAMs and 1.5 um off the die's edges, mostly in the margin between the core and the edges, since the rows hold cells from end to end. It takes about 25 s, and two streams of the same database in two build folders gave the same GDS byte for byte. ``make check-fill-keepout`` finds no fill within 2 um of a pin on its layer, 1 um of an SRAM on the layers that the SRAM draws, or its edge clearance, none on TopMetal2 and fill on all eight layers; its bad input fails on seven planted faults.

``make stripe-fill-density`` ran the kit's density deck on the filled copy in 8 minutes, and it broke TM2.c alone, since the copy has no TopMetal2. On the copy without its fill (``make stripe-fill-density-bad``) it broke 11 rules: M1.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c. Figures of the project's tile sums, which agree with the deck's whole-die figures to the second decimal:

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - Fill
     - Total
     - Window minimum
     - Window maximum
     - Rule, whole die and window
   * - Activ
     - 35.59%
     - 0.81%
     - 36.39%
     - 34.71%
     - 37.82%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 21.01%
     - 0.49%
     - 21.50%
     - 20.46%
     - 23.15%
     - at least 15%
   * - Metal1
     - 30.36%
     - 14.27%
     - 44.63%
     - 43.05%
     - 46.42%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 13.00%
     - 23.22%
     - 36.23%
     - 32.26%
     - 39.48%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 15.27%
     - 22.53%
     - 37.81%
     - 33.11%
     - 41.49%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 15.61%
     - 26.95%
     - 42.56%
     - 35.21%
     - 47.14%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 10.89%
     - 34.65%
     - 45.54%
     - 41.34%
     - 50.08%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 10.57%
     - 39.95%
     - 50.52%
     - 49.82%
     - 51.29%
     - 25 to 70%

Metal2 is the nearest to its minimum, 1.2 points over it. The ECO removes a fill shape that touches a keep-out whole, 2,435 shapes on Metal2, which is worth at most 1.2 points more.

The pair with filled copies (run f2)
------------------------------------

The abstract now closes TopMetal1 over the copy, from 1.36 um inside its edges, with each supply strap cut out with a ring of 1.64 um. Over the whole outline, the pair's power stage lost 96 via stacks of the VSS rail in the row below the copies. None of the copy's 20,169 TopMetal1 fill shapes lies outside the obstruction. The pair's TopMetal2 grid is the same as before, with a TopVia2 array at every crossing with a strap, and check-pair and check-topmetal2 pass.

``make pair-fill`` now fills only the pair's margin, with each copy's outline enlarged by the fill-to-fill spacing kept out on every layer that the copy fills, and takes its TopMetal fill from the kit's generator without the copies' own. It took 3.5 minutes (12 to 27 before). Its keep-out check fails on five shapes placed in keep-outs (``make pair-fill-keepout-bad``). ``make pair-fill-density`` passed with no violation in 11 minutes: Activ 35.90%, GatPoly 22.20%, Metal1 to Metal5 46.84, 40.42, 41.86, 45.94 and 45.69%, TopMetal1 48.34% and TopMetal2 35.29%.

``make check-seam`` cuts three clips 56 um wide across the seam (south, at the halo pins and north), flattens them with the pair's margin, and runs the kit's main deck and its extra rules on each. No marker lies away from the cut edges; 778, 1,422 and 865 markers of minimum width, area, extension or enclosure rules lie within 1 um of a cut edge and are set aside. Spacing markers always count. ``make check-seam-bad`` moves the west copy's TopMetal1 and Metal2 fill to 0.1 um from the seam and mirrors it into the east copy, and fails on TM1Fil.b, M2Fil.b and M2Fil.c at the seam.

Flat timing of the pair with both copies filled meets setup and hold in both modes at every corner, +0.106 ns of setup at slow and +0.088 ns of hold at fast. It reads the filled views only; without fill a copy holds with +0.054 ns (check-fill-timing). The halo hops hold with 0.482 ns at the fast corner flat (halo words into the east copy) and 0.547 ns through the views, which is the skew that the top may add between two abutted copies.

DRC and LVS with the extra rules (run r21)
------------------------------------------

Sign-off's drc and lvs ran on the filled stripe of run r21 in a run that is not a release, so that the kit's extra rules ran (``signoff run signoff/cpe_stripe.toml --only drc,lvs``, its own output folder)::

    PASS  lvs          12 of 12 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 3436 s
            note: density was not checked

The deck ran 862 rules, the main deck and the six parts of the extra rules, each with ``Number of DRC errors for maximum rule set: 0``, and the GDS held every shape of the database. LVS compared 311,572 instances, 148,367 nets and 280 ports with no open, short or port fault. The kit's density rules are not run at this level, since the copy has no TopMetal2 (``make stripe-fill-density`` above). The extra rules of release 1.0's pair run p4 logged 3,125 minimum-area markers (M2.d to M5.d) inside its black-boxed copies, which that run does not count; on the copy itself the same rules find none.

Not run here: sign-off's other checks of run r21 (they run in the release run of the same layout), and the extra rules on a GDS of the pair with its copies flattened; the seam clips stand in for the seam.
