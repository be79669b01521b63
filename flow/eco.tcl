# cpe_stripe ECO and metal fill on the routed design

set checkpoint route_detail
set all_corners 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/spare_access.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer
set block [ord::get_db_block]

# extract the routed wires at sign-off's RC corners
# Each corner reads the nominal extraction with its capacitance unit scaled, so that the ECO judges and repairs
# the slack that sign-off will see. With a tag, each corner's file is kept for a later read_spef.
proc extract_corners {{tag ""}} {
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    set nominal $::build/eco_nominal.spef
    write_spef $nominal
    foreach {name cells srams} $::corners {
        set spef $::build/eco_$name$tag.spef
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
        if {$tag eq ""} { file delete $spef }
    }
    file delete $nominal
}

# read the kept extraction of each corner again
proc read_corners {tag} {
    foreach {name cells srams} $::corners {
        read_spef -corner $name $::build/eco_$name$tag.spef
    }
}

# add a keep-out box on one layer to the buckets that it covers
proc add_keepout {layer x0 y0 x1 y1} {
    set step $::keepout_bucket
    for {set column [expr {$x0 / $step}]} {$column <= $x1 / $step} {incr column} {
        for {set row [expr {$y0 / $step}]} {$row <= $y1 / $step} {incr row} {
            dict lappend ::keepouts $layer,$column,$row [list $x0 $y0 $x1 $y1]
        }
    }
}

# cut the largest rectangles clear of the boxes out of one fill shape
# Each piece is at least size on both sides, and the next piece keeps space from it, because pieces that touched
# would merge into one polygon whose narrow necks break the fill width rule.
proc trim_fill {x0 y0 x1 y1 boxes size space} {
    set pieces {}
    while 1 {
        set edges [list $x0 $x1]
        foreach box $boxes {
            foreach x [list [lindex $box 0] [lindex $box 2]] {
                if {$x > $x0 && $x < $x1} { lappend edges $x }
            }
        }
        set edges [lsort -integer -unique $edges]

        # find the largest free rectangle between each pair of edges
        set best {}
        set best_area 0
        for {set first 0} {$first < [llength $edges]} {incr first} {
            for {set last [expr {$first + 1}]} {$last < [llength $edges]} {incr last} {
                set left [lindex $edges $first]
                set right [lindex $edges $last]
                if {$right - $left < $size} continue
                set spans {}
                foreach box $boxes {
                    lassign $box box_left box_bottom box_right box_top
                    if {$box_left < $right && $box_right > $left && $box_bottom < $y1 && $box_top > $y0} {
                        lappend spans [list $box_bottom $box_top]
                    }
                }
                lappend spans [list $y1 $y1]
                set bottom $y0
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span low high
                    set area [expr {($right - $left) * ($low - $bottom)}]
                    if {$low - $bottom >= $size && $area > $best_area} {
                        set best [list $left $bottom $right $low]
                        set best_area $area
                    }
                    if {$high > $bottom} { set bottom $high }
                }
            }
        }
        if {![llength $best]} { return $pieces }

        # keep it, and hold the next piece its spacing away
        lappend pieces $best
        lassign $best left bottom right top
        lappend boxes [list [expr {$left - $space}] [expr {$bottom - $space}] [expr {$right + $space}] [expr {$top + $space}]]
    }
}

# fill the metal layers afresh, then trim the fill to the keep-outs
# A shape that crosses a keep-out or an edge band is cut down to the pieces outside it that still meet the fill
# rules of its layer. The cut is made in a fixed order, so that the same layout always gives the same fill.
proc insert_fill {} {
    remove_fill
    set micron [$::block getDefUnits]
    set die [$::block getDieArea]
    density_fill -rules $::fill_rules -area [list [expr {[$die xMin] / double($micron)}] \
        [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

    # read the least fill size and the fill spacing of each layer from the rules file
    set limits [exec python3 -c {
import json, sys
for name, layer in json.load(open(sys.argv[1]))["layers"].items():
    shapes = layer["non-opc"]
    print(name, min(shapes["width"] + shapes["height"]), shapes["space_to_fill"])
} $::fill_rules]
    set least {}
    foreach {layer size space} $limits {
        dict set least $layer [list [expr {round($size * $micron)}] [expr {round($space * $micron)}]]
    }

    # edge clearance of each layer
    set inner {}
    foreach {layer clearance} $::fill_edge_clearance {
        set edge [expr {round($clearance * $micron)}]
        dict set inner $layer [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] \
            [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]]
    }

    # keep-outs: pins on their layer, SRAMs on the layers that they draw
    set ::keepouts {}
    set ::keepout_bucket [expr {20 * $micron}]
    set reach [expr {round($::fill_pin_clearance * $micron)}]
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_keepout [[$box getTechLayer] getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
            }
        }
    }
    set reach [expr {round($::fill_sram_clearance * $micron)}]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
        set box [$inst getBBox]
        foreach layer $::fill_sram_layers {
            add_keepout $layer [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
        }
    }

    # trim fill in a keep-out or too near an edge
    set kept 0
    set trimmed 0
    set removed 0
    set pieces {}
    set step $::keepout_bucket
    foreach fill [$::block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {![dict exists $inner $layer] || ![dict exists $least $layer]} {
            odb::dbFill_destroy $fill
            incr removed
            continue
        }
        set rect [$fill getRect]
        lassign [dict get $inner $layer] left bottom right top
        set x0 [expr {max([$rect xMin], $left)}]
        set y0 [expr {max([$rect yMin], $bottom)}]
        set x1 [expr {min([$rect xMax], $right)}]
        set y1 [expr {min([$rect yMax], $top)}]
        lassign [dict get $least $layer] size space
        if {$x1 - $x0 < $size || $y1 - $y0 < $size} {
            odb::dbFill_destroy $fill
            incr removed
            continue
        }
        set clipped [expr {$x0 != [$rect xMin] || $y0 != [$rect yMin] || $x1 != [$rect xMax] || $y1 != [$rect yMax]}]
        set boxes {}
        for {set column [expr {$x0 / $step}]} {$column <= $x1 / $step} {incr column} {
            for {set row [expr {$y0 / $step}]} {$row <= $y1 / $step} {incr row} {
                if {![dict exists $::keepouts $layer,$column,$row]} continue
                foreach box [dict get $::keepouts $layer,$column,$row] {
                    lassign $box left bottom right top
                    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { lappend boxes $box }
                }
            }
        }
        if {!$clipped && ![llength $boxes]} {
            incr kept
            continue
        }

        # replace the shape by its pieces
        set tech_layer [$fill getTechLayer]
        set cut [trim_fill $x0 $y0 $x1 $y1 [lsort -unique $boxes] $size $space]
        odb::dbFill_destroy $fill
        if {[llength $cut]} {
            incr trimmed
            foreach piece $cut {
                lappend pieces $tech_layer $piece
            }
        } else {
            incr removed
        }
    }
    foreach {tech_layer piece} $pieces {
        odb::dbFill_create $::block 0 0 $tech_layer {*}$piece
    }
    puts "eco: fill of $kept whole shapes and [expr {[llength $pieces] / 2}] pieces of $trimmed trimmed shapes,\
        $removed removed from keep-outs and edges"
}

# write the routed and filled design
# The extraction drops the router's patches, so the database and the DEF are written before it.
# The spare outputs' blockages stay for the routing rounds and are left out of what is written.
proc write_design {} {
    set layer [[ord::get_db_tech] findLayer Metal2]
    set boxes {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            lappend boxes [[$obstruction getBBox] getBox]
        }
    }
    set released [release_spare_access]
    write_db $::build/eco.odb
    write_def $::build/final.def
    write_verilog $::build/final.v
    foreach box $boxes {
        odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "eco: design written without the $released blockages above the spare outputs"
}

# time one round: without fill for hold, then with the fill grounded
# Fill adds capacitance that can move the launch and the capture branches either way, so hold is the worse of the
# unfilled and the filled extraction. Setup is judged filled, as grounded fill is the larger load.
proc time_round {round} {
    remove_fill
    extract_corners _open
    set ::hold_open [sta::worst_slack -min]
    insert_fill
    write_design
    ground_fill
    extract_corners
    set ::setup_slack [sta::worst_slack -max]
    set ::hold_slack [expr {min([sta::worst_slack -min], $::hold_open)}]
    puts "eco: round $round slack [format %.3f $::setup_slack] setup, [format %.3f [sta::worst_slack -min]] hold\
        filled, [format %.3f $::hold_open] hold unfilled"
}

# time the routed design
time_round 0

# edit and route again while the scripts ask for it or the filled slack is under the margins
# A round that has nothing to change keeps the routed wires, because a detailed route of the whole block takes long.
set round 0
while {$round < $eco_rounds && (($round == 0 && [llength $eco_scripts]) || $setup_slack < $setup_margin \
        || $hold_slack < $eco_hold_margin)} {
    incr round
    remove_fill
    remove_fillers
    global_route -start_incremental
    if {$round == 1} {
        foreach script $eco_scripts {
            puts "eco: applying $script"
            source $script
        }
    }
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    if {$hold_open < $eco_hold_margin} {
        read_corners _open
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt \
        -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -or_seed $seed -verbose 1
    time_round $round
}
foreach {name cells srams} $corners {
    file delete $build/eco_${name}_open.spef
}

# stop on a design that still misses with its fill
puts "eco: final slack [format %.3f $setup_slack] setup, [format %.3f $hold_slack] hold, after $round rounds"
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
