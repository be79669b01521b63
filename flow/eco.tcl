# cpe_stripe ECO on the routed design

set checkpoint route_detail
set all_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer

# extract the routed wires at sign-off's RC corners
# Each corner reads the nominal extraction with its capacitance unit scaled, so that the ECO judges and repairs
# the slack that sign-off will see.
proc extract_corners {} {
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    set nominal $::build/eco_nominal.spef
    write_spef $nominal
    foreach {name cells srams} $::corners {
        set spef $::build/eco_$name.spef
        set source [open $nominal]
        set target [open $spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * [dict get $::capacitance_scale $name]}] $unit"
                break
            }
            puts $target $line
        }
        if {[eof $source]} { error "eco: no C_UNIT line in $nominal" }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $name $spef
        file delete $spef
    }
    file delete $nominal
}

# time on extracted wires
extract_corners
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: routed slack [format %.3f $setup_slack] setup, [format %.3f $hold_slack] hold"

# edit and route again where the scripts ask for it or setup is under the margin
# A round that has nothing to change keeps the routed wires, because a detailed route of the whole block takes long.
if {[llength $eco_scripts] || $setup_slack < $setup_margin || $hold_slack < $eco_hold_margin} {
    remove_fillers
    global_route -start_incremental
    foreach script $eco_scripts {
        puts "eco: applying $script"
        source $script
    }
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -or_seed $seed -verbose 1
    extract_corners
} else {
    puts "eco: no edits and no misses, the routed design stays as it is"
}

# stop on a routed design that still misses
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: final slack [format %.3f $setup_slack] setup, [format %.3f $hold_slack] hold"
if {$setup_slack < 0 || $hold_slack < 0} { error "eco: negative slack remains after the ECO" }

# report
check_antennas -report_file $build/eco_antenna.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_registers eco

# write the final views
write_db $build/eco.odb
write_def $build/final.def
write_verilog $build/final.v
