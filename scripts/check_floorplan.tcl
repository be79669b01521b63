# Floorplan and scan check

set checkpoint place_detail
source flow/load.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc um {value} { expr {$value / $::dbu} }

# apply a damage script for the bad-input test
if {[info exists ::env(CHECK_DAMAGE)]} {
    puts "check: damaging the design with $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
result [expr {$aspect >= 1.999 && $aspect <= 2.001}] "die $die_width x $die_height um, height over width [format %.4f $aspect]"

# utilization of cells and macros over the core, with and without the spare cells
set used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    set used [expr {$used + $area}]
    if {[is_spare $inst]} { set spare_used [expr {$spare_used + $area}] }
}
set placed_utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set bare_utilization [expr {100.0 * ($used - $spare_used) / ([$core dx] * double([$core dy]))}]
# The die is sized for the target once the tree, hold cells and repair have grown the placed cells, which
# the routed block's own check measures, so the placed design lies up to 4 points under the target.
foreach {figure text} [list $placed_utilization "with spare cells" $bare_utilization "without spare cells"] {
    result [expr {$figure <= 100.0 * $utilization && $figure >= 100.0 * $utilization - 4.0}] \
        "utilization [format %.2f $figure]% placed $text, within 4 points under the target of [expr {100 * $utilization}]%"
}

# macros: count and orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach master $macro_masters expected {8 2 1} {
    set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
    result [expr {$found == $expected}] "$found of $expected $master"
}
foreach inst $macros {
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MX}}] "[$inst getName] orientation $orient"
}

# macros: gaps to each other, to the core and the north strip
# An R0 macro has its pins at the bottom and an MX macro at the top. Facing pin edges need the read channel, other edges the macro gap.
proc pin_edge {inst} { expr {[$inst getOrient] eq "R0" ? "bottom" : "top"} }
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set is_weight [expr {[[$inst getMaster] getName] eq $weight_master}]
    set to_west [um [expr {[$box xMin] - [$core xMin]}]]
    set to_east [um [expr {[$core xMax] - [$box xMax]}]]
    set to_top [um [expr {[$core yMax] - [$box yMax]}]]
    set to_bottom [um [expr {[$box yMin] - [$core yMin]}]]
    result [expr {$to_west >= $macro_gap - 1e-3 && $to_east >= $macro_gap - 1e-3}] "$name keeps $macro_gap um from the west and east core edges ([format %.2f $to_west], [format %.2f $to_east])"
    result [expr {$to_top >= $north_strip - 1e-3}] "$name leaves the north strip of $north_strip um ([format %.2f $to_top])"
    if {$is_weight && [pin_edge $inst] eq "top"} {
        result [expr {abs($to_bottom) < 1e-3}] "$name flush with the south edge ([format %.2f $to_bottom])"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set obox [$other getBBox]
        set dx [um [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]]
        set dy [um [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]]
        if {$dx >= 100.0 || $dy >= 150.0} continue
        set need $macro_gap
        if {$dx < 0} {
            # stacked: facing pin edges need the read channel
            set upper [expr {[$box yMin] > [$obox yMin] ? $inst : $other}]
            set lower [expr {$upper eq $inst ? $other : $inst}]
            if {[pin_edge $upper] eq "bottom" && [pin_edge $lower] eq "top"} { set need $read_channel }
            result [expr {$dy >= $need - 1e-3}] "$name and [$other getName] [format %.2f $dy] um apart vertically, at least $need"
        } elseif {$dy < 0} {
            result [expr {$dx >= $need - 1e-3}] "$name and [$other getName] [format %.2f $dx] um apart horizontally, at least $need"
        } else {
            set corner [expr {max($dx, $dy)}]
            result [expr {$corner >= $need - 1e-3}] "$name and [$other getName] [format %.2f $corner] um apart at the corner, at least $need"
        }
    }
}

# pins: side, layer and centre
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return {}
}
proc on_side {name side layer} {
    set box [pin_box $name]
    if {$box eq ""} { result 0 "$name has no pin"; return }
    lassign $box pin_layer x0 y0 x1 y1
    set die [[ord::get_db_block] getDieArea]
    switch $side {
        north { set ok [expr {$y1 == [$die yMax]}] }
        south { set ok [expr {$y0 == [$die yMin]}] }
        west { set ok [expr {$x0 == [$die xMin]}] }
        east { set ok [expr {$x1 == [$die xMax]}] }
    }
    result [expr {$ok && $pin_layer eq $layer}] "$name on the $side edge on $layer (found $pin_layer)"
}
foreach name [concat $north_pins [list $clock_pin]] { on_side $name north $vertical_pin_layer }
foreach name $south_pins { on_side $name south $vertical_pin_layer }
foreach pair $halo_pin_pairs {
    lassign $pair west east
    on_side $west west $halo_pin_layer
    on_side $east east $halo_pin_layer
    lassign [pin_box $west] west_layer wx0 wy0 wx1 wy1
    lassign [pin_box $east] east_layer ex0 ey0 ex1 ey1
    result [expr {$wy0 == $ey0 && $wy1 == $ey1 && ($wx1 - $wx0) == ($ex1 - $ex0)}] \
        "$east at the offset and width of $west ([um $ey0]..[um $ey1] against [um $wy0]..[um $wy1])"
}
lassign [pin_box $clock_pin] layer cx0 cy0 cx1 cy1
set clock_x [um [expr {($cx0 + $cx1) / 2}]]
result [expr {abs($clock_x - $die_width / 2.0) <= 0.5}] "$clock_pin at the north centre ($clock_x um of $die_width)"
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr port_count }
}
set listed [expr {[llength $north_pins] + 1 + [llength $south_pins] + 2 * [llength $halo_pin_pairs]}]
result [expr {$port_count == $listed}] "$listed of $port_count signal ports placed by side"

# routing layers and the grid
result [expr {$max_route_layer eq "Metal5" && $min_route_layer in {Metal1 Metal2}}] "signals routed on $min_route_layer to $max_route_layer"
set straps {}
set sram_straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { result 0 "[$net getName] has a wire on TopMetal2" }
            if {$layer eq $strap_layer} { lappend straps [list [$box xMin] [$box xMax]] }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]
set gaps {}
for {set index 1} {$index < [llength $straps]} {incr index} {
    lappend gaps [expr {[lindex $straps $index 0] - [lindex $straps [expr {$index - 1}] 1]}]
}
set spacing [tcl::mathfunc::min {*}$gaps]
set west_gap [expr {[lindex $straps 0 0] - [$die xMin]}]
set east_gap [expr {[$die xMax] - [lindex $straps end 1]}]
result [expr {$west_gap >= $spacing / 2 && $east_gap >= $spacing / 2}] \
    "[llength $straps] $strap_layer straps keep half the spacing of [um $spacing] um from the west ([um $west_gap]) and east ([um $east_gap]) edges"
foreach inst $macros {
    set box [$inst getBBox]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $macro_strap_layer} continue
                set overlap [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
                if {[$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] && $overlap >= 0.9 * [$box dx]} { incr crossing }
            }
        }
    }
    result [expr {$crossing >= 3}] "[$inst getName] crossed by $crossing $macro_strap_layer straps"
}

# scan chains: walk from each scan_in through buffers and inverters to its scan_out
set scan_masters [dict values $scan_swap]
proc next_register {net} {
    set seen {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD"} { return [list register $inst] }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $seen} {
                        lappend seen [$out getNet]
                        lappend front [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
    }

    # The last register of a chain can be a port register too, so its Q reaches its own port beside scan_out.
    if {[info exists ports]} { return [list port $ports] }
    return {}
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_term [$block findBTerm [format $scan_in_pattern $chain]]
    set net [$in_term getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        set step [next_register $net]
        if {$step eq ""} break
        lassign $step kind thing
        if {$kind eq "port"} { set end $thing; break }
        incr length
        set last $thing
        set net [[$thing findITerm Q] getNet]
    }
    set expected [format $scan_out_pattern $chain]
    result [expr {$expected in $end}] "chain $chain runs from [format $scan_in_pattern $chain] through $length registers to [expr {$end eq {} ? {nothing} : [join $end {, }]}]"
    if {$last ne ""} {
        result [expr {![string match $sync_pattern [$last getName]]}] "chain $chain ends on [$last getName], not on a synchronizer register"
    }
    lappend lengths $length
    incr stitched $length
}
set registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr registers }
}

# registers: every one of the synthesized netlist is placed under its own name
set plain_masters [dict keys $scan_swap]
set synthesized {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(} $line -> master name] && $master in $plain_masters} {
        dict set synthesized [string map {\\ {}} $name] 1
    }
}
close $channel
set placed {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[is_spare $inst]} { incr spare_flops; continue }
    dict set placed [string map {\\ {}} [$inst getName]] 1
}
set missing [lmap name [dict keys $synthesized] { expr {[dict exists $placed $name] ? [continue] : $name} }]
result [expr {[dict size $synthesized] > 0 && ![llength $missing] && [dict size $placed] == [dict size $synthesized]}] \
    "[dict size $placed] placed scan registers for [dict size $synthesized] synthesized registers, [llength $missing] missing [lrange $missing 0 4], $spare_flops spare flops beside them"

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[llength $lengths] == 8 && $spread <= 1}] "[llength $lengths] chains of $lengths registers, within one of each other"
result [expr {$stitched == $registers}] "$stitched of $registers scan registers on a chain"

# verdict
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
