Seam check over the whole seam of cpe_pair
==========================================

Run s1 is the seam check of commit 6700509 on the filled pair GDS of release 1.1, which the release run of commit 21c0540 built (run p5). The GDS was read from that run's build folder, and the pair was not rebuilt (``make -o pair-fill check-seam`` and ``make -o pair-fill check-seam-bad`` with ``SEAM_GDS`` set to it).

Cause
-----

The three clips of run f2 stood at the south end, at the halo pins and at the north end, and covered about 1,000 um of the 3,177 um between the copies. Each clip set aside every marker of a minimum width, area, extension or enclosure rule within 1 um of any of its cut edges, 778, 1,422 and 865 of them, and a real fault there was set aside with them. A Metal2 fill square of 0.6 um, under the 1 um of M2Fil.a1, placed 0.2 um inside the top edge of the new clip 01 shows it. The old sorting lists the square's two markers among the cut markers and passes::

    CUT M2Fil.a1: 84 on the cut edges, the first at (1700.24 318.85 1700.80 323.85)
    PASS seam_clip: 01, no marker away from the cut edges, 826 on them

Fix
---

The check now reads the die from the pair's boundary (3,345.6 by 3,348.12 um) and shares its height into equal cores of at most 420 um, eight cores of 418.51 um. Each clip reaches past its core by at least 10 um at a cut end, out to the nearest line clear of GatPoly, NWell and ThickGateOx on the far side, so that no row is cut. Neighbouring clips overlap by 23.18 to 31.67 um. The clips stay 56 um wide. A marker counts in every clip whose core it reaches. A marker wholly outside a clip's core lies in a neighbour's core and counts there, where the shapes run on uncut for 10 um or more. Only markers of minimum width, area, extension and enclosure rules within 1 um of the long sides, 28 um from the seam, are still set aside. Every clip's log states the rule::

    seam_clip: 04: a marker counts when it reaches the core, y 1255.55 to 1674.06
    seam_clip: 04: a marker wholly outside the core counts in the clip whose core holds it
    seam_clip: 04: a minimum width, area, extension or enclosure marker within 1 um of the side cut edges at x 1644.80 and 1700.80 is set aside

The margin of 10 um is twice the widest minimum width of the fill rules (TM1Fil.a and TM2Fil.a, 5 um), which bounds how far a marker made by a cut reaches from the cut edge. The deepest such marker in run s1 reached 4.98 um (clip 01, TM1Fil.a).

Results
-------

Every clip passed with no marker in its core. The markers outside the cores, 188 in all, are those of the end cuts (the Metal5 and TopMetal1 enclosure of TopVia1, the minimum width of fill on every layer, and the minimum width and area of Metal2 to Metal4), and each lies in the core of a neighbour that passed.

.. list-table::
   :header-rows: 1

   * - Clip
     - Clip, y (um)
     - Core, y (um)
     - Markers in the core
     - Outside the core
     - On the long sides
     - Deck (s)
   * - 01
     - 0.00 to 430.42
     - 0.00 to 418.51
     - 0
     - 6
     - 818
     - 16
   * - 02
     - 405.38 to 852.86
     - 418.51 to 837.03
     - 0
     - 18
     - 1,386
     - 24
   * - 03
     - 822.02 to 1268.65
     - 837.03 to 1255.55
     - 0
     - 34
     - 1,680
     - 27
   * - 04
     - 1245.47 to 1684.56
     - 1255.55 to 1674.06
     - 0
     - 23
     - 1,753
     - 30
   * - 05
     - 1661.26 to 2107.90
     - 1674.06 to 2092.57
     - 0
     - 23
     - 1,432
     - 22
   * - 06
     - 2077.07 to 2523.61
     - 2092.57 to 2511.09
     - 0
     - 30
     - 1,931
     - 28
   * - 07
     - 2500.43 to 2947.90
     - 2511.09 to 2929.61
     - 0
     - 35
     - 1,522
     - 21
   * - 08
     - 2916.23 to 3348.12
     - 2929.61 to 3348.12
     - 0
     - 19
     - 952
     - 18

Cutting all eight clips from one read of the GDS took 7 s, and the whole target 197 s, with the kit's deck on one clip at a time and 4 threads. The machine ran other jobs at a load of about 17 on 15 cores, and the former south clip, cut from the same GDS by the former script, took 13 s at a lower load against 16 s for clip 01 here.

Both bad inputs failed. The moved fill of clip 01 gave 104 markers in its core, and the square at the top edge of clip 01 was left to clip 02, which failed on it::

    FAIL seam_clip: 01, 104 markers in the core: M2Fil.a2 M2Fil.b M2Fil.c TM1Fil.b
    check_seam_edge_bad: Metal2 fill square at (1674.00 429.62 1674.60 430.22), 0.20 um below the top edge of clip 01 and 24.24 um above the bottom edge of clip 02
    OUTSIDE M2Fil.a1: 2 outside the core, in the core of clip 02, the first at (1674.00 429.62 1674.60 430.22)
    FAIL M2Fil.a1 at (1674.00 429.62 1674.60 430.22)
    FAIL seam_clip: 02, 2 markers in the core: M2Fil.a1
    check-seam-bad: failed as expected

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f2
     - Run s1
   * - clips
     - 3, of 300 to 400 um
     - 8, of 430 to 448 um
   * - seam covered
     - about 1,000 um
     - the whole die height, 3,348.12 um
   * - markers set aside at the ends of clips
     - every minimum-rule marker within 1 um of a cut edge
     - none
   * - fault 0.2 um inside a clip's cut edge
     - passes
     - fails in the next clip
   * - time
     - under half a minute a clip
     - 16 to 30 s a clip, 197 s in all

Not run: ``make check-seam`` from a clean build, whose prerequisite rebuilds and fills the pair, the extra rules on the whole pair with its copies flattened, and the density rules, which ``make pair-fill-density`` runs on the whole pair.
