# Routing room above the spare cells' outputs
# A spare output drives no net, so the router gives it no way in and may run a wire right over it. A metal-only
# change must reach it later, so Metal2 above each output is blocked while the block is routed. The blockages
# are taken out before the layout is written, and the change's own routing finds the room free.

proc spare_outputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# distance between two boxes, 0 where they touch
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

# Metal1 boxes of one pin of a placed cell, in the block's coordinates
proc pin_boxes {inst mterm} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            } elseif {$orient ni {R0 MX}} {
                error "spare_access: [$inst getName] is placed $orient"
            }
            lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $boxes
}

# Block Metal2 over the output's Metal1 box that lies farthest from the cell's other pins, so that the inputs
# keep their own way in.
proc reserve_spare_access {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal2]
    set count 0
    foreach iterm [spare_outputs] {
        set inst [$iterm getInst]
        set others {}
        foreach other [$inst getITerms] {
            if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                lappend others {*}[pin_boxes $inst [$other getMTerm]]
            }
        }
        set best {}
        set best_gap -1
        foreach box [pin_boxes $inst [$iterm getMTerm]] {
            set gap [expr {[llength $others] ? min(1e9, [tcl::mathfunc::min {*}[lmap other $others { box_gap $box $other }]]) : 1e9}]
            if {$gap > $best_gap} {
                set best $box
                set best_gap $gap
            }
        }
        odb::dbObstruction_create $block $layer {*}$best
        incr count
    }
    puts "spare_access: Metal2 kept clear above $count spare outputs"
}

# The block has no other routing blockage on Metal2, so every one found is a spare's.
proc release_spare_access {} {
    set layer [[ord::get_db_tech] findLayer Metal2]
    set count 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    return $count
}
