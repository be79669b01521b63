# cpe_stripe detailed placement and timing repair

set checkpoint stitch
source flow/load.tcl

# set routing layers
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# buffer the ports
# Every port that switches gets a buffer of its own, so that the neighbour and the chip see one known pin.
buffer_ports

# build the reset tree
source flow/reset_tree.tcl

# repair slew, load and fanout
# This also builds the buffer tree of scan_en, which fans out to every register.
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
detailed_placement

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# repair slew and load again, then setup
# Setup repair takes out buffers that the first pass put in and leaves long SRAM input nets over the slew limit,
# so setup is repaired once more after the second slew pass.
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
global_connect
check_placement

# report timing and area
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_registers place_detail
write_db $build/place_detail.odb
write_def $build/place_detail.def
