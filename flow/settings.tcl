# cpe_stripe flow settings

# run
set threads 8
set seed 1
set top cpe_stripe
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build/synth/synth.v"}]
set sdc constraints/func.sdc

# libraries
# The layout is made with the platform's copies of the LEF and Liberty views where it has them, because
# sign-off reads those. Wires are extracted with the kit's rules and via resistances, as sign-off does.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set rowbuf_master RM_IHPSG13_1P_256x32_c2_bm_bist
set weight_master RM_IHPSG13_1P_256x64_c2_bm_bist
set halo_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macro_masters [list $rowbuf_master $weight_master $halo_master]
set macro_lefs {}
foreach master $macro_masters {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$master.lef }
    lappend macro_lefs $lef
}

# SRAM timing views
# The platform's view of the 256x64 SRAM gives A_DOUT's max_capacitance as "6.4e-14" in a library whose unit is
# the pF, which the timer reads as a limit of zero and repair then buffers the read data against. A build copy
# with the kit's value of 0.064 pF is read in its place. A Liberty limit is not lifted by the SDC.
proc sram_liberty {master srams} {
    set lib $::platform/lib/${master}_$srams.lib
    if {![file exists $lib]} { return $::kit/sg13g2_sram/lib/${master}_$srams.lib }
    set source [open $lib]
    set text [read $source]
    close $source
    set count [regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2 0.064} text]
    if {$count == 0} { return $lib }
    file mkdir build/liberty
    set copy build/liberty/[file tail $lib]
    set scratch $copy.[pid]
    set target [open $scratch w]
    puts -nonewline $target $text
    close $target
    file rename -force $scratch $copy
    return $copy
}
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_file $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules
set via_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# corners: name, cell corner, SRAM corner
set corners {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
}
# Sign-off times the slow corner at max RC and the fast corner at min RC. The kit's rules hold one model, so
# those corners scale the nominal extraction's capacitance as sign-off does.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# floorplan: outline
# An empty die_width sizes the die from the netlist at the target utilization; a number freezes it.
# Frozen with the RTL at the width that run r17 sized from its netlist, 65.8% utilization when routed.
set die_width 1588.8
set utilization 0.66
# Repair buffers, port buffers, the clock tree and the SRAM hold cells added 9% to the synthesized and scan cell
# area of run r15, which ended at 67.2% with 6% allowed here.
set repair_growth 0.09
set width_step 4.8
set core_margin_x 9.6
set core_margin_y 11.34
set site CoreSite

# floorplan: macros
set north_strip 40.0
set read_channel 120.0
set macro_gap 20.0
# The two columns of row buffers stand apart, so that the read and write buses of the west column reach the
# logic south of them.
set column_gap 100.0
set macro_halo 4.0
set register_band 36.0

# floorplan: pins
set vertical_pin_layer Metal4
set halo_pin_layer Metal3
set vertical_pin_size {0.2 1.0}
set halo_pin_size {1.0 0.2}
set pin_margin 20.0
set halo_pin_pitch 2.52
set halo_pin_drop 30.0

# north edge, west to east, on the span east of the row buffers
# The ingress pins keep off the span above the row buffers, so that ingress logic sits east of them and no
# bus crosses the macros. core_clk alone stays at the centre of the edge.
set north_pins {}
for {set chain 0} {$chain < 8} {incr chain} { lappend north_pins "scan_in\[$chain\]" }
lappend north_pins rst_n scan_mode scan_en s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tuser
for {set bit 0} {$bit < 128} {incr bit} { lappend north_pins "s_axis_tdata\[$bit\]" }
set clock_pin core_clk

# south edge, west to east, on the span beside the weight store
set south_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend south_pins "scan_out\[$chain\]"
    for {set bit [expr {8 * $chain}]} {$bit < 8 * $chain + 8} {incr bit} { lappend south_pins "m_axis_tdata\[$bit\]" }
}
lappend south_pins m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready

# west and east edges, north to south, each east pin opposite its west partner
set halo_pin_pairs {{west_halo_valid east_halo_valid}}
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend halo_pin_pairs [list "west_halo_tag\[$bit\]" "east_halo_tag\[$bit\]"] }
for {set bit 15} {$bit >= 0} {incr bit -1} { lappend halo_pin_pairs [list "west_halo_data\[$bit\]" "east_halo_data\[$bit\]"] }
for {set bit 3} {$bit >= 0} {incr bit -1} { lappend halo_pin_pairs [list "west_credit\[$bit\]" "east_credit\[$bit\]"] }

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 10.0

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_pattern "scan_in\[%d\]"
set scan_out_pattern "scan_out\[%d\]"
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
# A chain never ends on a register of the reset synchronizer, so that its first stage is never last.
set sync_pattern "*reset_sync*"

# spare cells
# Each cluster holds this mix, taken from the cell use of synthesis and from the count of the drill change.
# Flops are the design's scan type, so that a fix that takes one finds it on the tree and a chain already.
set spare_mix {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1 3
    sg13g2_nor2_1 3
    sg13g2_inv_1 3
    sg13g2_a22oi_1 2
    sg13g2_nand4_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_nor3_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_buf_4 2
    sg13g2_buf_8 1
    sg13g2_tiehi 1
    sg13g2_tielo 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# Instances are named spare_<row>_<col>_<type>_<n>, where row and col give the cluster's south-west corner in
# 10 um steps north and east of the die's origin and type is the master without its sg13g2_ prefix.
set spare_prefix spare
set spare_step 10.0
# grid pitch in um over the whole core, and over the tiles of the control units
set spare_pitch 200.0
set spare_control_pitch 150.0
set spare_control_units {u_sequencer u_ingress u_requant u_egress}
# A tile of the control grid belongs to a unit's region when it holds at least this share of the unit's registers.
set spare_region_share 0.02
set spare_cluster_rows 3
# Clusters keep this much room from keep-outs, from each other and from the halo port registers.
set spare_clearance 5.0
# A grid point that lands in a macro moves to the nearest free place, unless a cluster already stands within
# this distance of it.
set spare_merge 150.0
# The stage adds clusters where the grid leaves a row farther than this from every cluster's centre. It keeps
# 10 um under the check's limit for the sampling of the rows.
set spare_reach_target 140.0

# placement
set place_density 0.72
set min_route_layer Metal2
set max_route_layer Metal5
set route_adjustment 0.05

# reset tree
# Every buffer of the reset tree keeps to Liberty's fanout limit of 8. It takes the first size whose load in pF
# holds its pins and wire, which keeps its slew at about 0.2 ns or less at the slow corner: sg13g2_buf_2 up to
# 0.06 pF, the larger sizes near 0.15 ns. A leaf with its eight reset pins loads 0.045 to 0.06 pF, which
# sg13g2_buf_2 drives at 9.1 um2 where sg13g2_buf_4 took 14.5, and the tree has over 2,800 leaves. No buffer
# drives a wire longer than 1000 um to one of its loads, because such a wire adds about 0.18 ns of its own, as
# much as a buffer. A tree that needs more than 14 levels stops the stage.
set reset_fanout 8
set reset_buffer_loads {sg13g2_buf_2 0.06 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16 sg13g2_buf_16 0.3}
set reset_wire 1000
set reset_levels 14

# timing repair
# Repairs keep 0.1 ns of setup in hand for the wires that routing adds.
set setup_margin 0.1
set hold_margin 0.1
# Repair keeps every slew under 0.75 ns at the slow corner, a third of Liberty's limit. A weak cell on a long wire
# otherwise reaches 1.2 ns, and the fill's capacitance then slows such a stage most.
set data_slew_target 0.75
set max_utilization 80

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_max_skew 0.4
set sram_clock_driver sg13g2_buf_8
# An SRAM clock pin takes the earliest net whose sinks it delays no further than this past the tree's latest
# sink, in ns. Empty takes the earliest net with room, as release 1.3's layout was built.
set sram_clock_margin ""
# port registers' branch: buffers, chain length, leaf inset from the core edge and reach of the tap in um,
# the tree nets tried as its tap, and the most buffers that trim an early branch
set port_branch_root sg13g2_buf_16
set port_branch_buffer sg13g2_buf_8
set port_branch_leaf sg13g2_buf_4
set port_branch_stages 5
set port_branch_inset 30.0
set port_branch_reach 400.0
set port_branch_trials 8
set port_branch_trims 6
# A tap may delay the sinks below it no further than this past the tree's latest sink, in ns.
set port_branch_margin 0.02

# routing
# Metal2 and Metal3 keep spare tracks at global route, because the detailed router spends most of its time
# where they are full.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO: hold kept in hand at sign-off's RC, because the ECO's extraction and sign-off's differ by a few ps
set eco_hold_margin 0.02
# ECO: scripts that edit the routed design, in order
set eco_scripts {}
# ECO: repair rounds, each routed, filled and extracted again
set eco_rounds 3

# metal fill
# The rules file gives each layer's fill shapes, largest first, at the kit's least spacing to other fill and to
# drawn metal (MFil.b and MFil.c 0.42 um, TM1Fil.b and TM1Fil.c 3 um). Metal5 fill keeps 1.5 um between its
# pieces, because over the SRAMs it would otherwise cover 85% of a window, over the kit's 75%. Next to each edge,
# a neighbour's metal can reach its own edge, so each layer keeps its fill-to-metal spacing from the die's edges.
# Two abutted copies then hold their TopMetal1 fill 6 um apart. TopMetal2 is the chip's and gets none.
set fill_rules flow/fill_rules.json
set fill_edge_clearance {Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.0}
# Pins keep 2 um of clear metal on their own layer for the chip's wires. SRAMs keep 1 um on the layers that
# they draw, because the kit's memories are characterized without fill over them.
set fill_pin_clearance 2.0
set fill_sram_clearance 1.0
set fill_sram_layers {Metal1 Metal2 Metal3 Metal4}

# level
# A derivative sources its own file, which sets only what differs from cpe_stripe.
if {[info exists ::env(FLOW_LEVEL)] && [file exists flow/$::env(FLOW_LEVEL).tcl]} {
    source flow/$::env(FLOW_LEVEL).tcl
}

# take the metal fill out of the session
proc remove_fill {} {
    set block [ord::get_db_block]
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    set ground [$block findNet fill_ground]
    if {$ground ne "NULL"} { odb::dbNet_destroy $ground }
}

# model the metal fill as grounded wires for extraction
# The extraction counts a fill shape at under half of what a grounded shape of the same size adds beside a net,
# and not at all above or below it. Grounded fill bounds the load from above, so each timing extraction of the
# filled layout first turns the fill into wires of a ground net of its own, in the session only.
proc ground_fill {} {
    set block [ord::get_db_block]
    set fills [$block getFills]
    if {![llength $fills]} { return 0 }
    set ground [odb::dbNet_create $block fill_ground]
    $ground setSpecial
    $ground setSigType GROUND
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        odb::dbFill_destroy $fill
    }
    return [llength $fills]
}

# extract the routed wires at one of sign-off's RC corners
# The kit's rules hold one model, so the corner's capacitance scale goes onto the C_UNIT of the nominal SPEF.
proc extract_corner {corner folder} {
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    set scale [dict get $::capacitance_scale $corner]
    if {$scale == 1.0} return
    file mkdir $folder
    set nominal $folder/nominal_[pid].spef
    set scaled $folder/${corner}_[pid].spef
    write_spef $nominal
    set source [open $nominal]
    set target [open $scaled w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $target "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $target $line
    }
    if {[eof $source]} { error "extract_corner: no C_UNIT line in $nominal" }
    fcopy $source $target
    close $source
    close $target
    read_spef $scaled
    file delete $nominal $scaled
}
