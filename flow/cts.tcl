# cpe_stripe clock tree

set checkpoint place_detail
set all_corners 1
source flow/load.tcl
set block [ord::get_db_block]

# set routing layers
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# take the SRAM clock pins off the tree
# Each SRAM clock pin later joins a leaf of its own read registers, so that the read path keeps no skew of a separate macro tree.
# A port that is only written joins a leaf of its input registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held off the tree"

# take the halo port registers off the tree
# Their own branch is built after the tree, so that the west and east edges are balanced against each other.
set clock_port_net [[$block findBTerm $clock_pin] getNet]
set port_clock_pins {}
foreach side {west east} {
    foreach {inst bterm} [halo_port_registers $side] {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $clock_port_net} { error "cts: [$inst getName] is not clocked straight from $clock_pin" }
        $iterm disconnect
        dict lappend port_clock_pins $side $iterm
    }
}
puts "cts: [llength [dict get $port_clock_pins west]] west and [llength [dict get $port_clock_pins east]] east port registers held off the tree"

# build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# clock nets of the registers at an SRAM port, its read registers first and its input registers second
proc port_clock_nets {clock_pin} {
    set port [string index [[$clock_pin getMTerm] getName] 0]
    set read_nets {}
    set input_nets {}
    foreach iterm [[$clock_pin getInst] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match ${port}_* $pin] || [string match *CLK $pin] || [$iterm getNet] eq "NULL"} continue
        set read [string match ${port}_DOUT* $pin]
        if {!$read && [$iterm isOutputSignal]} continue
        foreach register [net_registers [$iterm getNet] $read] {
            set net [[$register findITerm CLK] getNet]
            if {$net eq "NULL"} continue
            if {$read} { dict incr read_nets $net } else { dict incr input_nets $net }
        }
    }
    return [list [dict keys $read_nets] [dict keys $input_nets]]
}

# registers on a net, through the buffers that repair put in
# Loads are followed forward from a read port, drivers back from an input port.
proc net_registers {net forward} {
    set registers {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] != $forward} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} { lappend registers $inst; continue }
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] != $forward && [$other getSigType] eq "SIGNAL"} { lappend front [$other getNet] }
            }
        }
    }
    return $registers
}

# hang each SRAM clock pin on or one level above the leaves of its read registers
# The net must keep within the fanout limit of 8, which the kit's Liberty sets on clocks too. Among the read
# registers' leaves and the nets that drive them, the net with room whose clock arrives first takes the
# pin, because the read path binds and the address and write paths have nearly 5 ns to spare. Where all of these
# are full, a leaf of the input registers takes it, since they sit in the same band.
proc parent_nets {nets} {
    set parents {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set parents [$input getNet] 1 }
    }
    return [dict keys $parents]
}

# latest arrival of the sinks below a net of the tree, through its buffers and clock gates
proc latest_below {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
            set latest [expr {max($latest, [latest_below [[$inst findITerm X] getNet]])}]
        } elseif {[string match *lgcp* $master]} {
            set latest [expr {max($latest, [latest_below [[$inst findITerm GCLK] getNet]])}]
        } else {
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

# time the sinks below a net while it carries an SRAM clock pin, its driver sized as it would be
proc sram_clock_trial {clock_pin net} {
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    if {[lsearch -exact $::clock_buffers [$master getName]] < [lsearch -exact $::clock_buffers $::sram_clock_driver]} {
        $driver swapMaster [[ord::get_db] findMaster $::sram_clock_driver]
    }
    $clock_pin connect $net
    estimate_parasitics -placement
    set latest [latest_below $net]
    $clock_pin disconnect
    if {[$driver getMaster] ne $master} { $driver swapMaster $master }
    return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$sram_clock_margin ne ""} {
    set tree_latest [latest_below $clock_port_net]
    puts "cts: latest sink at [format %.3f $tree_latest] ns before the SRAM clock pins"
}
foreach clock_pin $macro_clocks {
    if {$sram_clock_margin ne ""} { estimate_parasitics -placement }
    set best ""
    set least ""
    lassign [port_clock_nets $clock_pin] read_nets input_nets
    foreach nets [list [concat $read_nets [parent_nets $read_nets]] $input_nets] {
        set ranked {}
        foreach net $nets {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads >= $clock_cluster_size} continue
            set time [get_property [sta::find_pin "[[[$net getFirstOutput] getInst] getName]/X"] arrival_max_rise]
            lappend ranked [list $time $net $loads]
        }

        # take the earliest net that keeps the sinks below it within the margin
        foreach candidate [lsort -real -index 0 $ranked] {
            lassign $candidate time net loads
            if {$sram_clock_margin ne ""} {
                set latest [sram_clock_trial $clock_pin $net]
                if {$least eq "" || $latest < [lindex $least 0]} { set least [list $latest $time $net $loads] }
                if {$latest > $tree_latest + $sram_clock_margin} continue
            }
            set best $net
            set best_time $time
            set best_loads $loads
            break
        }
        if {$best ne ""} break
    }

    # Where every net with room would delay its sinks too far, the one that delays them least takes the pin.
    if {$best eq "" && $least ne ""} {
        lassign $least latest best_time best best_loads
        puts "cts: every net with room puts sinks past the margin, the least to [format %.3f $latest] ns"
    }
    set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    if {$best eq ""} { error "cts: no leaf with room for $name" }
    $clock_pin connect $best
    puts "cts: $name on [$best getName] with $best_loads loads before, clock at [format %.3f $best_time] ns"

    # size up the net's driver for the SRAM's clock pin
    # A weak driver, such as an sg13g2_buf_2, reaches 0.3 ns of slew with the pin added, and its leaves then
    # clock last.
    set driver [[$best getFirstOutput] getInst]
    if {[lsearch -exact $clock_buffers [[$driver getMaster] getName]] < [lsearch -exact $clock_buffers $sram_clock_driver]} {
        puts "cts: [$driver getName] sized from [[$driver getMaster] getName] to $sram_clock_driver"
        $driver swapMaster [[ord::get_db] findMaster $sram_clock_driver]
    }
}

# build the port registers' branch
# One buffer between the two edges, at the height of the halo pins, drives two mirrored chains of
# $port_branch_stages buffers. Each chain ends at its edge's cluster in leaf buffers of at most $clock_cluster_size
# registers, so that both edges see the same cells and wire lengths from the common point.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc add_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set pin_ys {}
foreach side {west east} {
    foreach {inst bterm} [halo_port_registers $side] {
        lappend pin_ys [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    }
}
set branch_y [mean $pin_ys]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root [add_buffer $port_branch_root port_branch_root $centre_x $branch_y]
set leaves 0
foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    set edge_x [expr {$side eq "west" ? [$core xMin] + $port_branch_inset * $dbu : [$core xMax] - $port_branch_inset * $dbu}]
    set step [expr {abs($edge_x - $centre_x) / double($port_branch_stages)}]
    set driver $root
    for {set stage 1} {$stage <= $port_branch_stages} {incr stage} {
        set buffer [add_buffer $port_branch_buffer port_branch_${side}_$stage [expr {$centre_x + $sign * $stage * $step}] $branch_y]
        [$buffer findITerm A] connect [[$driver findITerm X] getNet]
        set driver $buffer
    }
    set pins [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} [dict get $port_clock_pins $side]]
    for {set first 0} {$first < [llength $pins]} {incr first $clock_cluster_size} {
        set group [lrange $pins $first [expr {$first + $clock_cluster_size - 1}]]
        set group_y [mean [lmap pin $group { lindex [[$pin getInst] getLocation] 1 }]]
        set leaf [add_buffer $port_branch_leaf port_branch_${side}_leaf_$leaves $edge_x $group_y]
        [$leaf findITerm A] connect [[$driver findITerm X] getNet]
        foreach pin $group {
            $pin connect [[$leaf findITerm X] getNet]
        }
        incr leaves
    }
}
puts "cts: port branch of [expr {2 * $port_branch_stages + 1}] buffers and $leaves leaves"

# list the nets of the tree ahead of clock gates
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
    return $nets
}

# time the tree without the branch, then the branch alone from the clock root
# The branch is timed apart, because its wire from the clock pin would load the tree's root and slow every register.
proc clock_arrival {inst} { get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise }
proc tree_register_mean {} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [string match port_branch_* [$net getName]]} continue
        lappend times [clock_arrival $inst]
    }
    mean $times
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [tree_register_mean]
[$root findITerm A] connect $clock_port_net
estimate_parasitics -placement
set port_times {}
foreach side {west east} {
    foreach pin [dict get $port_clock_pins $side] { lappend port_times [clock_arrival [$pin getInst]] }
}
set branch_delay [expr {[mean $port_times] - [get_property [sta::find_pin "port_branch_root/A"] arrival_max_rise]}]
set target [expr {$register_mean - $branch_delay}]
puts "cts: branch delay [format %.3f $branch_delay] ns, register mean [format %.3f $register_mean] ns"

# rank the tree nets that could take the branch
# A net needs room for one more load and a driver near the common point. The closer its arrival to the target,
# the better it ranks.
[$root findITerm A] disconnect
estimate_parasitics -placement
set root_x [lindex [$root getLocation] 0]
set candidates {}
foreach net [tree_nets $clock_port_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > $clock_cluster_size} continue
    set location [[$driver getInst] getLocation]
    set distance [expr {hypot([lindex $location 0] - $root_x, [lindex $location 1] - $branch_y) / $dbu}]
    if {$distance > $port_branch_reach} continue
    set time [get_property [sta::find_pin "[[$driver getInst] getName]/X"] arrival_max_rise]
    lappend candidates [list [expr {abs($time - $target)}] $net]
}
if {![llength $candidates]} { error "cts: no tree net within $port_branch_reach um of the port branch" }

# tap the tree where the branch lands nearest the register mean
# The tap's own load and wire move the tree, so each of the best ranked nets is timed while it carries the branch.
proc port_mean {} {
    set times {}
    foreach side {west east} {
        foreach pin [dict get $::port_clock_pins $side] { lappend times [clock_arrival [$pin getInst]] }
    }
    mean $times
}
# trim an early branch with buffers ahead of its root
# The tree's levels lie about 0.2 ns apart, so a branch that lands early takes one buffer at a time while that
# brings it nearer the register mean. Returns the offset and the trim buffers.
proc trim_branch {offset} {
    set trims {}
    while {$offset < 0 && [llength $trims] < $::port_branch_trims} {
        set buffer [add_buffer $::port_branch_buffer port_branch_trim_[llength $trims] $::root_x $::branch_y]
        [$buffer findITerm A] connect [[$::root findITerm A] getNet]
        [$::root findITerm A] disconnect
        [$::root findITerm A] connect [[$buffer findITerm X] getNet]
        estimate_parasitics -placement
        set trimmed [expr {[port_mean] - [tree_register_mean]}]
        if {abs($trimmed) >= abs($offset)} {
            remove_trim $buffer
            break
        }
        lappend trims $buffer
        set offset $trimmed
    }
    return [list $offset $trims]
}

# take out the last trim buffer
proc remove_trim {buffer} {
    set tap [[$buffer findITerm A] getNet]
    set trim_net [[$buffer findITerm X] getNet]
    [$::root findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trim_net
    [$::root findITerm A] connect $tap
}

# tap the tree where the branch, trimmed, lands nearest the register mean
# The tap's own load and wire move the tree, so each of the best ranked nets is timed while it carries the branch.
# A tap must not delay the sinks below it past the tree's latest sink, because it would then set the
# insertion delay. Where every trial does, the tap that lands nearest the mean is taken all the same.
set branch_latest [latest_below $clock_port_net]
puts "cts: latest sink at [format %.3f $branch_latest] ns before the port branch"
set best ""
set best_offset 1e9
set best_trims 0
set fallback ""
set fallback_offset 1e9
set fallback_trims 0
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$port_branch_trials - 1}]] {
    set net [lindex $candidate 1]
    [$root findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {[port_mean] - [tree_register_mean]}]
    lassign [trim_branch $offset] trimmed trims
    estimate_parasitics -placement
    set latest [latest_below $net]
    puts "cts: branch on [$net getName] lands [format %+.3f $offset] ns from the register mean,\
        [format %+.3f $trimmed] ns with [llength $trims] trim buffers, sinks below it to [format %.3f $latest] ns"
    if {abs($trimmed) < abs($fallback_offset)} {
        set fallback $net
        set fallback_offset $trimmed
        set fallback_trims [llength $trims]
    }
    if {$latest > $branch_latest + $port_branch_margin} {
        puts "cts: branch on [$net getName] passed over, it delays the tree past its latest sink"
    } elseif {abs($trimmed) < abs($best_offset)} {
        set best $net
        set best_offset $trimmed
        set best_trims [llength $trims]
    }
    foreach buffer [lreverse $trims] {
        remove_trim $buffer
    }
    [$root findITerm A] disconnect
}
if {$best eq ""} {
    puts "cts: every tap delays the tree past its latest sink, so the nearest to the mean is taken"
    set best $fallback
    set best_offset $fallback_offset
    set best_trims $fallback_trims
}
[$root findITerm A] connect $best
estimate_parasitics -placement
lassign [trim_branch [expr {[port_mean] - [tree_register_mean]}]] best_offset trims
if {[llength $trims] != $best_trims} { error "cts: the port branch took [llength $trims] trims, not $best_trims" }
puts "cts: port branch on [$best getName] with $best_trims trim buffers, [format %+.3f $best_offset] ns from the register mean"

# legalize and connect
detailed_placement
global_connect

# report the port branch against the tree
estimate_parasitics -placement
puts "cts: register mean [format %.3f [tree_register_mean]] ns"
foreach side {west east} {
    set times [lmap pin [dict get $port_clock_pins $side] { get_property [sta::find_pin "[[$pin getInst] getName]/CLK"] arrival_max_rise }]
    puts "cts: $side port registers [format %.3f [tcl::mathfunc::min {*}$times]] to [format %.3f [tcl::mathfunc::max {*}$times]] ns"
}

# time the ports from the mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup, then hold at the slow and fast corners
# The hold margin covers the SRAM inputs, whose hold at the slow corner is over 0.8 ns.
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_connect
check_placement

# check that every SRAM clock comes from the clock pin through buffers alone
# A clock gate on the way would make the macro take each access at the next access's edge, which only the routed
# netlist would show.
foreach clock_pin $macro_clocks {
    set name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    set net [$clock_pin getNet]
    set levels 0
    while {$net ne $clock_port_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "cts: the clock of $name has no driver" }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf* [$master getName]]} {
            error "cts: the clock of $name passes [[$driver getInst] getName] ([$master getName]), not a buffer"
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr levels
    }
    puts "cts: $name reaches the clock pin through $levels buffers"
}

# report the tree at every corner
estimate_parasitics -placement
foreach {corner cells srams} $corners {
    puts "cts: corner $corner"
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
    report_clock_skew -hold -corner $corner
}

# report timing and area
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_registers cts
write_db $build/cts.odb
write_def $build/cts.def
