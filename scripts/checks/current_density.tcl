# Supply current density check

source flow/settings.tcl
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.def"}]
set current_dir [expr {[info exists ::env(CHECK_CURRENT_DIR)] ? $::env(CHECK_CURRENT_DIR) : "build/signoff/$top/ir"}]
set supply_nets [expr {[info exists ::env(CHECK_NETS)] ? $::env(CHECK_NETS) : {VDD VSS}}]
set unmatched_listed 20
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}

# read the DC limits of every layer from the technology LEF
# Routing layers give mA per um of width and cut layers mA per cut.
set limits {}
set channel [open $tech_lef]
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} { dict set limits $layer $value }
}
close $channel
puts "current_density: DC limits [join [lmap {name value} $limits { list $name $value }] {, }]"

# read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lef [expr {[info exists ::env(CHECK_BLOCK_LEFS)] ? $::env(CHECK_BLOCK_LEFS) : {}}] {
    read_lef $lef
}
if {![file exists $design]} { error "no routed design $design" }
read_def $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "current_density: layout $design"

# index the metal of a net
# The solver builds its grid from the special wires and via enclosures joined with every supply pin shape of the
# cells, the macros and the block, so its segments also run inside the cells' rails and fingers and inside the
# SRAMs' Metal4 pins. Those pins are the SRAM's own metal, but on the technology's Metal4, so they are judged
# against the Metal4 limit with the pin's width. The solver feeds each pin at its centre, so the figure covers
# the pin and not the SRAM's inner grid, which the kit's own data covers.
# Long shapes go into 50 um tiles and pin shapes into 5 um tiles. An entry is layer, box, width in um and a label.
set wire_tile [expr {int(50 * $dbu)}]
set pin_tile [expr {int(5 * $dbu)}]
proc add_shape {index_name tile layer x0 y0 x1 y1 label} {
    upvar 1 $index_name index
    set entry [list $layer $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0) / $::dbu}] $label]
    for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
        for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} { dict lappend index $layer,$x,$y $entry }
    }
}
proc index_net {net} {
    set wires {}
    set pins {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                add_shape wires $::wire_tile [[$box getTechLayer] getName] {*}$area "special wire"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] via_x via_y
            set cuts 0
            set cut_layer ""
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                } elseif {[$layer getType] eq "ROUTING"} {
                    add_shape wires $::wire_tile [$layer getName] [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                        [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}] "via enclosure"
                }
            }
            set entry [list $cut_layer $cuts {*}$area]
            lassign $area x0 y0 x1 y1
            for {set x [expr {$x0 / $::wire_tile}]} {$x <= $x1 / $::wire_tile} {incr x} {
                for {set y [expr {$y0 / $::wire_tile}]} {$y <= $y1 / $::wire_tile} {incr y} { dict lappend vias $cut_layer,$x,$y $entry }
            }
        }
    }
    set rect [odb::Rect]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} continue
        set label "cell supply pin"
        if {[[$inst getMaster] isBlock]} { set label "pin [[$iterm getMTerm] getName] of macro [$inst getName]" }
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                add_shape pins $::pin_tile [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $label
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                add_shape wires $::wire_tile [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "block pin"
            }
        }
    }
    list $wires $pins $vias
}

# find the shapes of one layer near a segment
proc shapes_near {layer x0 y0 x1 y1} {
    set found {}
    foreach {index tile} [list $::wires $::wire_tile $::pins $::pin_tile] {
        for {set x [expr {min($x0, $x1) / $tile}]} {$x <= max($x0, $x1) / $tile} {incr x} {
            for {set y [expr {min($y0, $y1) / $tile}]} {$y <= max($y0, $y1) / $tile} {incr y} {
                if {[dict exists $index $layer,$x,$y]} { lappend found {*}[dict get $index $layer,$x,$y] }
            }
        }
    }
    return $found
}

# clip a segment to a box, as a range of 0 to 1 along it
proc clip {x0 y0 x1 y1 bx0 by0 bx1 by1} {
    set low 0.0
    set high 1.0
    foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $bx0}] [expr {$x1 - $x0}] [expr {$bx1 - $x0}] \
                       [expr {$y0 - $y1}] [expr {$y0 - $by0}] [expr {$y1 - $y0}] [expr {$by1 - $y0}]] {
        if {$p == 0} {
            if {$q < 0} { return {} }
            continue
        }
        set t [expr {double($q) / $p}]
        if {$p < 0} {
            if {$t > $high} { return {} }
            set low [expr {max($low, $t)}]
        } else {
            if {$t < $low} { return {} }
            set high [expr {min($high, $t)}]
        }
    }
    list $low $high
}

# find the width and label of the metal under a wire segment, empty where part of it lies on no metal of the net
# A shape that holds both nodes gives its width, the widest if several do. Otherwise the segment crosses from one
# shape into another (a cell finger into the rail), so each stretch takes the widest shape over it and the
# narrowest stretch decides.
proc metal_under {layer x0 y0 x1 y1} {
    set shapes [shapes_near $layer $x0 $y0 $x1 $y1]
    set best {}
    foreach entry $shapes {
        lassign $entry - bx0 by0 bx1 by1 width label
        if {$x0 >= $bx0 && $x0 <= $bx1 && $y0 >= $by0 && $y0 <= $by1 && $x1 >= $bx0 && $x1 <= $bx1 && $y1 >= $by0 && $y1 <= $by1} {
            if {$best eq "" || $width > [lindex $best 0]} { set best [list $width $label] }
        }
    }
    if {$best ne "" || ($x0 == $x1 && $y0 == $y1)} { return $best }

    set spans {}
    set marks {0.0 1.0}
    foreach entry $shapes {
        lassign $entry - bx0 by0 bx1 by1 width label
        set span [clip $x0 $y0 $x1 $y1 $bx0 $by0 $bx1 $by1]
        if {$span eq "" || [lindex $span 1] <= [lindex $span 0]} continue
        lappend spans [list {*}$span $width $label]
        lappend marks {*}$span
    }
    set marks [lsort -real -unique $marks]
    set narrowest {}
    foreach from [lrange $marks 0 end-1] to [lrange $marks 1 end] {
        set widest {}
        foreach span $spans {
            lassign $span low high width label
            if {$low <= $from && $high >= $to && ($widest eq "" || $width > [lindex $widest 0])} { set widest [list $width $label] }
        }
        if {$widest eq ""} { return {} }
        if {$narrowest eq "" || [lindex $widest 0] < [lindex $narrowest 0]} { set narrowest $widest }
    }
    return $narrowest
}

# find the via of a cut layer at a node
proc via_at {cut_layer x y} {
    set key $cut_layer,[expr {$x / $::wire_tile}],[expr {$y / $::wire_tile}]
    if {![dict exists $::vias $key]} { return {} }
    foreach entry [dict get $::vias $key] {
        lassign $entry - - bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { return $entry }
    }
    return {}
}

# find the via of a cut layer that the span between two nodes crosses
proc via_across {cut_layer x0 y0 x1 y1} {
    lassign [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] sx0 sy0 sx1 sy1
    for {set x [expr {$sx0 / $::wire_tile}]} {$x <= $sx1 / $::wire_tile} {incr x} {
        for {set y [expr {$sy0 / $::wire_tile}]} {$y <= $sy1 / $::wire_tile} {incr y} {
            if {![dict exists $::vias $cut_layer,$x,$y]} continue
            foreach entry [dict get $::vias $cut_layer,$x,$y] {
                lassign $entry - - bx0 by0 bx1 by1
                if {$bx0 <= $sx1 && $bx1 >= $sx0 && $by0 <= $sy1 && $by1 >= $sy0} { return $entry }
            }
        }
    }
    return {}
}

# cut layers between two routing layers, in the order of the technology
set routing_order {}
set cut_order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_order [$layer getName] }
    if {[$layer getType] eq "CUT" && [llength $routing_order]} { lappend cut_order [$layer getName] }
}
proc cuts_between {first second} {
    set low [lsearch $::routing_order $first]
    set high [lsearch $::routing_order $second]
    if {$low < 0 || $high < 0 || $low == $high} { return {} }
    if {$low > $high} { lassign [list $high $low] low high }
    lrange $::cut_order $low [expr {$high - 1}]
}

# keep the highest ratio of a layer and kind of shape
proc kind {label} { expr {[string match "pin *" $label] ? "macro supply pins" : "${label}s"} }
proc record {layer label ratio amps where} {
    set key [list $layer [kind $label]]
    if {![dict exists $::worst $key] || $ratio > [lindex [dict get $::worst $key] 0]} { dict set ::worst $key [list $ratio $amps $where] }
}
proc position {x y} { format "(%.3f, %.3f)" [expr {$x / $::dbu}] [expr {$y / $::dbu}] }

# judge every segment of the solver's current file
foreach net_name $supply_nets {
    set file $current_dir/$net_name.current.csv
    if {![file exists $file]} {
        result 0 "$net_name: no current file $file"
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        result 0 "$net_name: no such net in $design"
        continue
    }
    lassign [index_net $net] wires pins vias
    puts "current_density: $net_name indexed, reading $file"

    set worst {}
    set kinds {}
    set unmatched 0
    set unparsed 0
    set segments 0
    set judged 0
    set via_rows 0
    set via_currents {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split [string trim $line] ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 1]]} {
            if {[string match -nocase "*layer*" $line]} continue
            incr unparsed
            continue
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        if {![string is double -strict $current] || ![string is double -strict $y0] || ![string is double -strict $x1] || ![string is double -strict $y1]} {
            incr unparsed
            continue
        }
        incr segments
        set amps [expr {abs($current)}]
        foreach name {x0 y0 x1 y1} { set $name [expr {round([set $name] * $dbu)}] }
        set where "$layer0 [position $x0 $y0] to $layer1 [position $x1 $y1]"

        if {$layer0 eq $layer1} {
            set metal [metal_under $layer0 $x0 $y0 $x1 $y1]
            if {$metal eq "" || ![dict exists $limits $layer0]} {
                if {[incr unmatched] <= $unmatched_listed} { puts "FAIL $net_name unmatched: $where, [format %.3e $amps] A, no wire or pin of the net under it" }
                continue
            }
            lassign $metal width label
            dict incr kinds [kind $label]
            incr judged
            set ratio [expr {1000.0 * $amps / ($width * [dict get $limits $layer0])}]
            record $layer0 $label $ratio $amps "[format %.2f $width] um wide $label, $where"
            continue
        }

        # A via row joins two layers. Its node on one layer may have been merged with a pin node nearby, so the via
        # is the one under either node, on every cut layer between the two. Where the solver put both nodes on grid
        # points beside a large via, as at the pair's TopVia2 arrays, the via is the one that the row's span crosses.
        set stack {}
        foreach cut_layer [cuts_between $layer0 $layer1] {
            set via [via_at $cut_layer $x0 $y0]
            if {$via eq ""} { set via [via_at $cut_layer $x1 $y1] }
            if {$via eq ""} { set via [via_across $cut_layer $x0 $y0 $x1 $y1] }
            if {$via eq "" || [lindex $via 1] == 0 || ![dict exists $limits $cut_layer]} {
                set stack {}
                break
            }
            lappend stack $via
        }
        if {![llength $stack]} {
            if {[incr unmatched] <= $unmatched_listed} { puts "FAIL $net_name unmatched: $where, [format %.3e $amps] A, no via of the net under it" }
            continue
        }
        incr via_rows
        incr judged
        foreach via $stack {
            dict set via_currents $via [expr {([dict exists $via_currents $via] ? [dict get $via_currents $via] : 0) + $amps}]
        }
    }
    close $channel

    # sum the rows of each via over its cuts
    dict for {via amps} $via_currents {
        lassign $via cut_layer cuts bx0 by0
        set ratio [expr {1000.0 * $amps / ($cuts * [dict get $limits $cut_layer])}]
        record $cut_layer via $ratio $amps "$cut_layer via of $cuts cuts at [position $bx0 $by0]"
    }

    # verdict of the net
    if {$unmatched > $unmatched_listed} { puts "FAIL $net_name unmatched: [expr {$unmatched - $unmatched_listed}] more not listed" }
    puts "current_density: $net_name $segments segments read, [expr {$segments - $unmatched}] matched, $judged judged against the DC limits"
    puts "current_density: $net_name matched on [join [lmap {name count} $kinds { string cat $count " " $name }] {, }], $via_rows via rows at [dict size $via_currents] vias"
    result [expr {$segments > 0 && $unparsed == 0}] "$net_name: $segments segments read, $unparsed lines not understood"
    result [expr {$unmatched == 0}] "$net_name: $unmatched segments match no wire, pin or via of the net"
    set highest 0.0
    foreach key [lsort -index 0 [dict keys $worst]] {
        lassign $key layer kind
        lassign [dict get $worst $key] ratio amps where
        set highest [expr {max($highest, $ratio)}]
        result [expr {$ratio <= 1.0}] "$net_name $layer on $kind: worst [format %.1f [expr {100 * $ratio}]]% of the DC limit, [format %.4f [expr {1000 * $amps}]] mA, $where"
    }
    puts "FIGURE current_density_${net_name}_segments $segments"
    puts "FIGURE current_density_${net_name}_unmatched $unmatched"
    puts "FIGURE current_density_${net_name}_pct [format %.1f [expr {100 * $highest}]]"
}

# verdict
if {$failures} {
    puts "FAIL current_density: $failures checks failed"
    exit 1
}
puts "PASS current_density: every segment of the supply grid matched and within the DC limits"
