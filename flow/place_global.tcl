# cpe_stripe global placement

set checkpoint scan
source flow/load.tcl

# set routing layers
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# hold the halo port registers at their pins
# Each edge's registers stand in a column at the core edge, each in the row of its pin, so that both copies of a
# pair see the same short hop and the clock branch of the port registers reaches one cluster at each edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set held {}
foreach side {west east} {
    set next_x {}
    foreach {inst bterm} [halo_port_registers $side] {
        set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
        set row [expr {($pin_y - [$core yMin]) / $row_height}]
        set width [[$inst getMaster] getWidth]
        set offset [expr {[dict exists $next_x $row] ? [dict get $next_x $row] : 0}]
        dict set next_x $row [expr {$offset + $width}]
        if {$side eq "west"} {
            set x [expr {[$core xMin] + $offset}]
        } else {
            set x [expr {[$core xMax] - $offset - $width}]
        }
        set y [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
puts "place_global: [llength $held] halo port registers held at their pins"

# place
global_placement -timing_driven -routability_driven -density $place_density -random_seed $seed

# free the port registers for legalization
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
check_registers place_global
write_db $build/place_global.odb
