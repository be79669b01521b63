# Check the wiring of a layout read from DEF: router rules, antennas and opens

source flow/settings.tcl
set_thread_count $threads
set design $::env(ECO_CHECK_DEF)
set report $::env(ECO_CHECK_REPORT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $design

set_routing_layers -signal $min_route_layer-$max_route_layer
detailed_route -check_only -output_drc $report.drc -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
check_antennas -report_file $report.antenna
set faults [check_wiring -verbose]
puts "eco_check: $faults wiring faults"
