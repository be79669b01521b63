# cpe_stripe abstract and netlist

source flow/settings.tcl
set_thread_count [expr {min($threads, 4)}]
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/views"}]

# read the routed block at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    set lib [sram_liberty $master slow_1p08V_125C]
    read_liberty $lib
}
read_db $build/eco.odb
if {[[ord::get_db_block] getName] ne $top} { error "handoff: $build/eco.odb holds [[ord::get_db_block] getName], not $top" }

# write the abstract
# Every layer that the block uses is closed over its whole outline, because the top routes over the block only
# on TopMetal2 and must reach each pin straight from outside, never from beside it.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# read the abstract back
set channel [open $views/$top.lef]
set lines [split [read $channel] \n]
close $channel

# collect the signal and supply pins' shapes by layer
set pin_shapes {}
set supply_shapes {}
set pin ""
set layer ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        if {$pin in {VDD VSS}} {
            dict lappend supply_shapes $layer [list $x0 $y0 $x1 $y1]
        } else {
            dict lappend pin_shapes $layer [list $x0 $y0 $x1 $y1]
        }
    }
}
if {![dict exists $supply_shapes $strap_layer]} {
    error "handoff: no VDD or VSS pin on $strap_layer in $views/$top.lef"
}

# cut a rectangle out of another, leaving up to four pieces
proc cut_out {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $rect] }
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    return $pieces
}

# grow each pin by its layer's minimum spacing
# An obstruction that touches a pin's sides is a spacing fault to the router wherever the top's wire lands on
# the pin. Within that distance of a pin the block can only hold metal of the pin's own net, such as the pad of
# the via that joins it, and the ring left open is too narrow for a wire of the top beside the pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_holes {}
foreach shapes [list $pin_shapes $supply_shapes] {
    dict for {pin_layer rects} $shapes {
        set margin [expr {[[[ord::get_db_tech] findLayer $pin_layer] getSpacing] / double($dbu)}]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            dict lappend pin_holes $pin_layer \
                [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
}

# rewrite the obstructions
# The closed layers lap over the pins' shapes, which leaves the top no room to land on them: every grown pin is
# cut out of the obstruction on its layer. The cut layers above and below a signal pin are closed over it
# instead, so that the top lands on the pin in its own layer and puts no via pad beside the block's wire there,
# which would leave a notch. On TopMetal1 only the supply straps are cut out, since the rest of the layer holds
# the block's fill, and the top's grid reaches the straps through TopVia2, which stays open.
proc lef_rect {rect} { format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect }

# keep a band along the edges open on TopMetal1
# The block's fill stays 3 um inside its edges, so the obstruction starts one spacing short of the fill. A full
# outline would cost the top the vias from its straps to the rails of the row beside the block.
set strap_inset [expr {[dict get $fill_edge_clearance $strap_layer] \
    - [[[ord::get_db_tech] findLayer $strap_layer] getSpacing] / double($dbu)}]
set outline [[ord::get_db_block] getDieArea]
set strap_area [list [expr {[$outline xMin] / double($dbu) + $strap_inset}] [expr {[$outline yMin] / double($dbu) + $strap_inset}] \
    [expr {[$outline xMax] / double($dbu) - $strap_inset}] [expr {[$outline yMax] / double($dbu) - $strap_inset}]]
set kept {}
set obstruction 0
set layer ""
set cut 0
set strap_pieces 0
foreach line $lines {
    if {[regexp {^\s*OBS\M} $line]} {
        set obstruction 1
        lappend kept $line
        dict for {pin_layer holes} $pin_shapes {
            set metal [[ord::get_db_tech] findLayer $pin_layer]
            foreach via [list [$metal getLowerLayer] [$metal getUpperLayer]] {
                if {$via eq "NULL"} continue
                lappend kept "    LAYER [$via getName] ;"
                foreach hole $holes { lappend kept [lef_rect $hole] }
            }
        }
        continue
    }
    if {[regexp {^\s*END\M} $line]} { set obstruction 0 }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend kept $line
        continue
    }
    if {$obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set pieces [list [list $x0 $y0 $x1 $y1]]
        if {$layer eq $strap_layer} {
            lassign $strap_area ax0 ay0 ax1 ay1
            set pieces [list [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]]
        }
        if {[dict exists $pin_holes $layer]} {
            foreach hole [dict get $pin_holes $layer] {
                set pieces [concat {*}[lmap piece $pieces { cut_out $piece $hole }]]
            }
        }
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} { incr cut }
        if {$layer eq $strap_layer} { incr strap_pieces [llength $pieces] }
        foreach piece $pieces {
            lappend kept [lef_rect $piece]
        }
        continue
    }
    lappend kept $line
}
if {$strap_pieces == 0} {
    error "handoff: the abstract closes no $strap_layer over the block"
}
set channel [open $views/$top.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "handoff: abstract in $views/$top.lef, $cut obstructions cut back from the pins,\
    $strap_layer closed in $strap_pieces pieces [format %.2f $strap_inset] um inside the edges around\
    [llength [dict get $supply_shapes $strap_layer]] supply shapes"

# write the routed netlist
write_verilog $views/$top.v
puts "handoff: netlist in $views/$top.v"
