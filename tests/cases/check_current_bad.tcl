# Current files around the DC limits

source flow/settings.tcl
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(CHECK_CURRENT_CASES)
proc microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} } }

# pick a TopMetal1 strap, the Metal1 rails and a TopVia1 via of each supply
foreach net_name {VDD VSS} {
    dict set strap $net_name {}
    dict set rails $net_name {}
    dict set via $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set cut_layers [lmap shape [[$box getBlockVia] getBoxes] { [$shape getTechLayer] getName }]
                if {[dict get $via $net_name] eq "" && "TopVia1" in $cut_layers} { dict set via $net_name [microns $box] }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1" && [dict get $strap $net_name] eq ""} {
                dict set strap $net_name [microns $box]
            } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                dict lappend rails $net_name [microns $box]
            }
        }
    }
    if {[dict get $strap $net_name] eq "" || [dict get $rails $net_name] eq "" || [dict get $via $net_name] eq ""} {
        error "check_current_bad: no strap, rail or via on $net_name"
    }
}

# pick a Metal1 finger of a cell's VDD pin with the rail it hangs from, and a Metal4 pin of an SRAM
set finger {}
set sram_pin {}
set rect [odb::Rect]
foreach iterm [[$block findNet VDD] getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set area [microns $rect]
            lassign $area x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {[[$inst getMaster] isBlock]} {
                if {$sram_pin eq "" && $layer eq "Metal4"} { set sram_pin $area }
                continue
            }
            if {$finger ne "" || $layer ne "Metal1" || $y1 - $y0 < 1.0 || $x1 - $x0 > 0.3 || $x1 - $x0 < 0.2} continue
            foreach rail [dict get $rails VDD] {
                lassign $rail rx0 ry0 rx1 ry1
                if {$x0 > $rx0 + 1 && $x1 < $rx1 - 1 && (($y1 >= $ry0 && $y1 <= $ry1) || ($y0 >= $ry0 && $y0 <= $ry1))} {
                    set finger [list $area $rail]
                    break
                }
            }
        }
    }
}
if {$finger eq "" || $sram_pin eq ""} { error "check_current_bad: no cell finger or SRAM pin on VDD" }

# a segment along the middle of a vertical or horizontal box, at most 20 um long
proc along {layer area amps} {
    lassign $area x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        return "$layer,$x,$y,$layer,$x,[expr {$y + min(20.0, ($y1 - $y0) / 4)}],$amps"
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    return "$layer,$x,$y,$layer,[expr {$x + min(20.0, ($x1 - $x0) / 4)}],$y,$amps"
}
proc via_row {lower upper area amps} {
    lassign $area x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    return "$lower,$x,$y,$upper,$x,$y,$amps"
}

# A slant from the finger into its rail, as the solver draws between a finger node and a rail node: no single
# shape holds both ends, so it is judged on the finger and the rail together.
lassign $finger area rail
lassign $area fx0 fy0 fx1 fy1
lassign $rail rx0 ry0 rx1 ry1
set x [expr {($fx0 + $fx1) / 2}]
set start [expr {$fy1 <= $ry1 ? $ry0 - 0.2 : $ry1 + 0.2}]
set slant "Metal1,$x,$start,Metal1,[expr {$x + 0.2}],[expr {($ry0 + $ry1) / 2}],0.00002"

# good: small currents; bad: one amp on the strap; stray: a VDD wire on a VSS rail and a VDD via at a VSS via
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set good [list \
    [along TopMetal1 [dict get $strap VDD] 0.001] \
    [along Metal1 [lindex [dict get $rails VDD] 0] 0.00001] \
    [via_row Metal5 TopMetal1 [dict get $via VDD] 0.0005] \
    [along Metal1 [lindex $finger 0] 0.00001] \
    $slant \
    [along Metal4 $sram_pin 0.0001]]
set bad [lreplace $good 0 0 [along TopMetal1 [dict get $strap VDD] 1.0]]
set stray [concat $good [list [along Metal1 [lindex [dict get $rails VSS] 0] 0.00001] [via_row Metal5 TopMetal1 [dict get $via VSS] 0.0005]]]
foreach name {good bad stray} {
    file mkdir $out/$name
    set channel [open $out/$name/VDD.current.csv w]
    puts $channel $header
    puts $channel [join [set $name] \n]
    close $channel
}
puts "check_current_bad: current files in $out/good, $out/bad and $out/stray"
puts "check_current_bad: VDD strap at [dict get $strap VDD], via at [dict get $via VDD], finger at $area on the rail at $rail, SRAM pin at $sram_pin"
puts "check_current_bad: VSS rail at [lindex [dict get $rails VSS] 0], via at [dict get $via VSS]"
