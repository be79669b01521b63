# cpe_stripe detailed route

set checkpoint route_global
set all_corners 1
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer

# fill the rows
# Fill goes in before routing and without decap cells, whose Metal1 breaks the kit's M1.b rule beside routed wires.
filler_placement $fill_cells
global_connect

# keep room above the spare outputs
source flow/spare_access.tcl
reserve_spare_access

# route
detailed_route -output_drc $build/route_detail_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -or_seed $seed -verbose 1
check_antennas -report_file $build/route_detail_antenna.rpt

# time on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_registers route_detail
write_db $build/route_detail.odb
write_def $build/route_detail.def
