Power by unit with the logic
============================

Run a1 is ``make power-report`` of commit 054f234 on sign-off's power check of the release 1.2 layout. Its inputs are the power check's instance table, the workload activity and the layout netlist that the same check wrote, copied into ``build/signoff/cpe_stripe`` from a rebuild of the release layout. That rebuild holds the same 143,972 cells as run r27 but for one flip-flop of the activation broadcast of group 3, which is an ``sg13g2_sdfrbpq_2`` in place of an ``sg13g2_sdfrbpq_1``, and it has one filler cell more (305,797 instances against 305,796). Every kind of power matches run r27's record within 0.001 mW.

Cause
-----

The report of release 1.2 counted 276,563 cells of other logic, while the block has 143,961 placed standard cells, because the filler cells fell into that row. It also gave units only the cells whose names start with the unit's instance, which are the registers, clock gates and SRAMs. The logic between them keeps no name through synthesis, so 70.0 mW (46.1%) stood in ``others`` with no unit::

    other logic                 276563      41.915    27.6
    others                      281222         0       0.000      69.951    46.1
      other cells               275128         0       0.000      41.930    27.6
      clock tree                  6094         0       0.000      28.021    18.5

Fix
---

The report now reads the layout netlist and the typical Liberty views of the cells and SRAMs as well. A cell whose Liberty view has no output is a physical cell (filler, decap, tap or antenna cell), and it gets a row of its own in both tables. The netlist and the table must hold the same cells, but for physical cells, which the netlist may leave out.

Each logic cell is then attributed in this order:

#. A cell whose name lies inside a unit is in that unit. Only the SRAM wrappers' tie cells and the scan bypass multiplexer of the reset synchronizer keep such names (1,435 cells).
#. Otherwise the cell belongs to the unit that holds more than half of the registers, clock gates and SRAMs that its output reaches through logic. A clock pin is not counted as a register input. A cell whose output reaches none goes by its input cone in the same way.
#. A cell with no such unit goes to the ``shared logic`` row, and a cell whose cones reach no register in either direction to ``unreached logic``.

Registers are counted, not weighted by activity. Within the MAC array the column group is chosen by the same rule among the array's registers, and logic with no majority group is listed as ``between groups``. The clock tree and the clock gates stay in their own rows. The tree is one balanced network that serves every unit, so only its leaves could be given to a unit, and the report does not split it.

The unit rows must add up to the table's total, in cells and in power. ``make power-report-units`` runs the report on a netlist of 11 logic cells whose rows are known, one for each rule above, and fails when a row differs, as it does on a copy with the shared cell renamed into ``u_egress``. Fourteen damaged inputs must each stop the report with their own message (``make power-report-bad``). These are the four that stopped it before, with the ten below:

* a table row listed twice, so that the unit rows fall short of the total,
* a table row or a netlist instance taken out,
* an instance written twice,
* another cell in the netlist,
* a cell or a pin that no Liberty view has,
* a combinational loop,
* a net with two drivers,
* a Liberty view cut in half.

Result
------

The report took 15 s, ``make power-report-bad`` took 75 s, and both targets of the small netlist passed::

    power_report: netlist and power table agree, 161825 physical cells without an output
    power_report: 23139 registers, clock gates and SRAMs end the cones of 114739 logic cells
    power_report: logic cells attributed by their names 1435, by their output cone 113165, by their input cone 134, reaching no register 5
    power_report: unit rows add up to 151.784 mW in 305797 cells
    power-report-bad: case repeat: FAIL power_report: the unit rows, 305797 cells and 151.784 mW, do not add up to the total, 305798 cells and 153.808 mW
    power-report-bad: every damaged input failed as expected
    power-report-units: every logic cell in its expected row
    power-report-units: shared has 0 logic cells, expected 1
    power-report-units: u_egress has 2 logic cells, expected 1
    power-report-units-bad: the renamed cell left the shared row, as it must

::

    kind                         cells          mW       %
    flip-flops, clock pins       22960      55.433    36.5
    flip-flops, data                        18.798    12.4
    clock tree                    6094      28.019    18.5
    clock gates                    168       0.423     0.3
    other logic                 114739      41.915    27.6
    physical cells              161825       0.000     0.0
    SRAMs                           11       7.160     4.7
    leakage                                  0.036     0.0
    total                       305797     151.784   100.0

    unit                         cells     flops    flops mW     logic    logic mW          mW       %
    u_mac_array                  69222      8630      50.530     60592      38.053      88.583    58.4
      control                       91        54       0.370        37       0.018       0.388     0.3
      gen_group[0]               17260      2144      12.647     15116       9.154      21.801    14.4
      gen_group[1]               17237      2144      12.582     15093       9.280      21.862    14.4
      gen_group[2]               17252      2144      12.486     15108       9.095      21.580    14.2
      gen_group[3]               17006      2144      12.446     14862       8.964      21.410    14.1
      between groups               376         0       0.000       376       1.542       1.542     1.0
    u_requant                    33398      4789       1.425     28609       0.753       2.178     1.4
    u_sequencer                   6950      1263       6.024      5687       0.113       6.137     4.0
    u_pool                        1640       677       0.633       963       0.024       0.656     0.4
    u_rowbuf                      8731      2685       4.723      6038       0.583       8.165     5.4
    u_ingress                     1814       685       2.153      1129       0.110       2.264     1.5
    u_egress                      8978      3209       1.040      5769       0.182       1.222     0.8
    u_act_window                  1149       274       2.707       875       0.926       3.633     2.4
    u_weight_store                1812       279       1.983      1531       0.707       6.738     4.4
    u_halo_rx                     2021       261       1.689      1759       0.027       1.971     1.3
    u_halo_tx                      965       206       1.327       759       0.023       1.351     0.9
    u_reset_sync                    10         2       0.014         8       0.000       0.014     0.0
    shared logic                  1015         0       0.000      1015       0.429       0.429     0.3
    unreached logic                  5         0       0.000         5       0.000       0.000     0.0
    clock tree                    6094         0       0.000         0       0.000      28.022    18.5
    clock gates                    168         0       0.000         0       0.000       0.423     0.3
    physical cells              161825         0       0.000         0       0.000       0.000     0.0
    total                       305797     22960      74.247    114739      41.930     151.784   100.0

    Logic cells whose cone reaches more than one unit, attributed by that majority: 2085, 0.147 mW.

Of the 41.9 mW of logic, 38.1 mW lies in the MAC array, with its multipliers and accumulators. 1.5 mW of that is in the buffers that carry the weight word from the activation window's ``window_weight`` register to all four column groups. Only 0.4 mW is shared between units, more than half of it in repair buffers and inverters. The upper levels of the reset tree are shared too, but take almost no power on the workload. 28.9 mW (19.0%) stays unattributed. The clock tree (28.0 mW) and the clock gates (0.4 mW) are left out by rule, and the shared logic takes the rest.

.. list-table::
   :header-rows: 1

   * - Row
     - Before (run r27's record)
     - After (run a1)
   * - other logic
     - 276,563 cells, 41.9 mW
     - 114,739 cells, 41.9 mW
   * - physical cells
     - counted as other logic
     - 161,825 cells, 0 mW
   * - MAC array
     - 8,638 cells, 50.6 mW
     - 69,222 cells, 88.6 mW
   * - other units
     - 15,936 cells, 31.3 mW
     - 67,468 cells, 34.3 mW
   * - without a unit
     - 281,222 cells, 70.0 mW (46.1%)
     - 6,094 clock tree cells, 168 gates, 1,015 shared and 5 unreached logic cells: 28.9 mW (19.0%)

Notes
-----

The five unreached cells are a tie-low cell that drives a chain of four buffers left by repair (``rebuffer209``, ``rebuffer267``, ``rebuffer268`` and ``rebuffer269``), whose last output has no load. They take no power on the workload.

The 12 tie cells that hold the SRAMs' BIST clock pins low reach no register, because clock pins are not counted. Their names place them in their units.

Scan paths are not told apart from data. A hold buffer between two flip-flops of one chain goes to the unit of the second one.

The sign-off power check was not run again. The table, the activity and the netlist are those of the rebuild described above, and the project's other checks were not run in this work.
