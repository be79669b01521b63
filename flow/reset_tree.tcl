# cpe_stripe reset tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# net at the head of a buffer chain
proc chain_head {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# find the net that releases the reset of most registers
set heads {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr heads [chain_head [$pin getNet]]
}
set reset_net ""
set reset_count 0
dict for {net count} $heads {
    if {$count > $reset_count} { set reset_net $net; set reset_count $count }
}
if {$reset_net eq ""} { error "reset_tree: no register has a reset pin" }
set reset_driver [$reset_net getFirstOutput]
if {$reset_driver eq "NULL" || ![string match $sync_pattern [[$reset_driver getInst] getName]]} {
    error "reset_tree: [$reset_net getName] resets $reset_count registers but is not driven by the synchronizer"
}
puts "reset_tree: [$reset_net getName] from [[$reset_driver getInst] getName] resets $reset_count registers"

# collect the buffers that placement put on the net, and their loads
# An inverter would turn the reset over when the buffers go, so the tree must hold buffers alone.
set old_buffers {}
set sinks {}
set front [list $reset_net]
while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend front [[$inst findITerm X] getNet]
        } elseif {[regexp {^sg13g2_(inv|dlygate)} [[$inst getMaster] getName]]} {
            error "reset_tree: [$inst getName] on the reset net is not a plain buffer"
        } else {
            lappend sinks $iterm
        }
    }
}
set reset_pins [llength [lsearch -all -exact [lmap iterm $sinks { [$iterm getMTerm] getName }] RESET_B]]
puts "reset_tree: [llength $old_buffers] buffers and [llength $sinks] loads, $reset_pins of them reset pins"

# take the old buffers out
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# split points into groups of at most size by location
# Each cut halves the group count across the longer side, so that the groups stay compact and differ in size by
# one at most.
proc clusters {points size} {
    set count [llength $points]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$count * ($groups / 2) / $groups}]
    list {*}[clusters [lrange $sorted 0 $first-1] $size] {*}[clusters [lrange $sorted $first end] $size]
}

# input capacitance of a load pin in pF
proc pin_capacitance {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_capacitances $key]} {
        dict set ::pin_capacitances $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    dict get $::pin_capacitances $key
}
set pin_capacitances {}

# take a buffer's place off the SRAMs
# A place on a macro or its halo moves to the nearest point just outside it, so that the legalizer finds rows at
# hand.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int(($macro_halo + 1.0) * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc open_place {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# place of a group's buffer, the load that it drives there and its longest wire
# The buffer of a group sits at its centre, and the load counts a star wire from there to each member. A group of
# one is a repeater. It steps from its member toward the synchronizer by half the distance, but no further than
# the longest wire allowed.
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
set largest_load [lindex $reset_buffer_loads end]
lassign [[$reset_driver getInst] getLocation] target_x target_y
proc plan_group {group} {
    if {[llength $group] == 1} {
        lassign [lindex $group 0] x y iterm
        set distance [expr {(abs($::target_x - $x) + abs($::target_y - $y)) / double($::dbu)}]
        set step [expr {$distance > 0 ? min(0.5, $::reset_wire / $distance) : 0}]
        set x [expr {round($x + $step * ($::target_x - $x))}]
        set y [expr {round($y + $step * ($::target_y - $y))}]
    } else {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    }
    lassign [open_place $x $y] x y
    set load 0.0
    set longest 0.0
    foreach point $group {
        lassign $point point_x point_y iterm
        set wire [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($::dbu)}]
        set load [expr {$load + [pin_capacitance $iterm] + $wire * $::wire_capacitance}]
        set longest [expr {max($longest, $wire)}]
    }
    list $x $y $load $longest
}

# group one level, halving any group whose load or wire is over the limits
proc plan_level {points} {
    set plans {}
    set pending [clusters $points $::reset_fanout]
    while {[llength $pending]} {
        set pending [lassign $pending group]
        set plan [plan_group $group]
        lassign $plan x y load longest
        if {($load <= $::largest_load && $longest <= $::reset_wire) || [llength $group] == 1} {
            lappend plans [list $group $x $y $load]
            continue
        }
        lappend pending {*}[clusters $group [expr {([llength $group] + 1) / 2}]]
    }
    return $plans
}

# build the tree from the registers up
# Every level groups the level below into clusters of at most $reset_fanout loads, so that every register sits the
# same number of buffers below the synchronizer. Near the top the groups lie far apart, and their long wires take
# smaller groups and repeaters instead.
set points [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}]
set levels {}
set level 0
while {$level == 0 || [llength $points] > 1} {
    incr level
    if {$level > $reset_levels} { error "reset_tree: [llength $points] buffers left after $reset_levels levels" }

    # place a buffer and hang its group on it
    set parents {}
    set repeaters 0
    foreach plan [plan_level $points] {
        lassign $plan group x y
        set name reset_tree_${level}_[llength $parents]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_buffer_loads 0]] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm X] connect $net
        foreach point $group {
            [lindex $point 2] connect $net
        }
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $inst setPlacementStatus PLACED
        dict lappend levels $level $inst
        lappend parents [list $x $y [$inst findITerm A]]
        if {[llength $group] == 1} { incr repeaters }
    }
    puts "reset_tree: level $level from the registers, [llength $parents] buffers of which $repeaters repeaters"
    set points $parents
}
[lindex $points 0 2] connect $reset_net

# size every buffer by the estimate of its load, from the registers up
# The estimate leads wires round the SRAMs and through crowded rows, where they can be nearly twice the star wire.
estimate_parasitics -placement
set tree_buffers {}
set tree_nets [list [$reset_net getName]]
dict for {level insts} $levels {
    set sizes {}
    set worst 0.0
    foreach inst $insts {
        set net [[$inst findITerm X] getNet]
        set load [get_property [get_nets [$net getName]] capacitance]
        foreach {master limit} $reset_buffer_loads {
            if {$load <= $limit} break
        }
        if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
        dict incr sizes $master
        set worst [expr {max($worst, $load)}]
        lappend tree_buffers [$inst getName]
        lappend tree_nets [$net getName]
    }
    puts "reset_tree: level $level sized [join [lmap {master count} $sizes { list $count $master }] {, }],\
        largest load [format %.3f $worst] pF"
}
puts "reset_tree: [llength $tree_buffers] buffers in $level levels"

# keep repairs off the tree
# Slew and timing repair would otherwise buffer the leaf nets again one by one and grow chains from the leaves.
set_dont_touch [get_cells $tree_buffers]
set_dont_touch [get_nets $tree_nets]
