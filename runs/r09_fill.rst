Metal fill and density of the pair
==================================

Run f1 filled cpe_pair as the NPU top would and ran the kit's density rules on it. The pair was that of run r19's views before the last rebuild (the pair's geometry does not depend on it), kept as a snapshot while the fill ran, because the pair was rebuilt several times that afternoon.

Without fill the kit's density deck (``run_drc.py --density_only``, 29 minutes) reports 12 rules broken and 253 windows of M1Fil.h to M5Fil.h. The copies' own Metal2 to Metal5 cover only 10 to 15% of the area, and most 800 um windows lie wholly inside a copy, so the fill must reach into the copies.

The kit's generator serves for TopMetal1 and TopMetal2 once it is given a seal ring just outside the die, since it fills only inside one. Its Metal generator reached only 19 to 30% on Metal1 to Metal5, under the 35% minimum, and its Activ and GatPoly step passed 10 GB after 5 minutes and was stopped. ``flow/pair_fill.py`` therefore fills Metal1 to Metal5 with pieces of the free area in 200 um tiles, and Activ and GatPoly with the kit's pattern, with keep-outs of 1 um around every SRAM and 2 um around every pin. ``make pair-fill`` took 12 to 27 minutes with 4 workers, depending on the machine's load.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule, whole die
     - Without fill
     - Filled
   * - Activ
     - 35 to 55%
     - 33.49%
     - 36.10%
   * - GatPoly
     - at least 15%
     - 20.98%
     - 22.64%
   * - Metal1
     - 35 to 60%
     - 27.96%
     - 49.84%
   * - Metal2
     - 35 to 60%
     - 11.69%
     - 46.58%
   * - Metal3
     - 35 to 60%
     - 13.66%
     - 49.38%
   * - Metal4
     - 35 to 60%
     - 14.35%
     - 50.38%
   * - Metal5
     - 35 to 60%
     - 9.78%
     - 41.79%
   * - TopMetal1
     - 25 to 70%
     - 11.93%
     - 34.98%
   * - TopMetal2
     - 25 to 70%
     - 33.62%
     - 35.29%

``make pair-fill-density`` passed on the filled pair in 23 minutes 39 seconds with no violation. The fill rules of the kit's main deck found no fault in 5 minutes. A sign-off DRC of the filled pair with the extra rules was started and stopped when the machine ran out of memory, so DRC and LVS of the filled pair rest on the release run. That run (p4, in *Release run*) ran the main deck, the extra rules and the density rules on the filled pair, and LVS. It found no marker in the pair's own area and no density fault, and its extra rules logged 3,125 minimum metal area markers inside the copies, which it does not count. The fill's keep-out check in ``flow/pair_fill.py`` has not been seen to fail on a bad input, and the capacitance that the fill adds inside the copies has not been measured.
