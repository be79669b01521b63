# Halo timing between the pair's copies through the block's views

source flow/pair_settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set mode $::env(HALO_MODE)
set corner $::env(HALO_CORNER)
set output $::env(HALO_OUTPUT)
file mkdir $output

# read the cells and the block's view of this corner
set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} { error "halo_timing: unknown corner $corner" }
set cells [lindex $corners [expr {$index + 1}]]
set view [expr {[info exists ::env(HALO_VIEW)] ? $::env(HALO_VIEW) : "$views/${block_master}_$corner.lib"}]
if {![file exists $view]} { error "halo_timing: no timing view $view" }
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $view

# link the routed pair with both copies as the view
read_verilog $build/final.v
link_design $top
foreach copy $copies {
    set master [get_property [get_cells $copy] ref_name]
    if {$master ne $block_master} { error "halo_timing: $copy is $master, not $block_master" }
}

# scale the pair's own wires to the corner
# The pair is extracted once, at nominal RC. Its copy for this corner takes the C_UNIT line of the block's SPEF
# of the corner, which the view was written from.
set block_spef $views/${block_master}_$corner.spef
set channel [open $block_spef]
while {[gets $channel line] >= 0 && ![regexp {^\*C_UNIT\s} $line]} {}
close $channel
if {![regexp {^\*C_UNIT\s+\S+\s+PF$} $line]} { error "halo_timing: no C_UNIT in PF in $block_spef" }
set corner_unit $line
set source [open $build/$top.spef]
set pair_spef $output/${top}_${mode}_$corner.spef
set target [open $pair_spef w]
while {[gets $source line] >= 0 && ![regexp {^\*C_UNIT\s} $line]} {
    puts $target $line
}
if {$line ne "*C_UNIT 1 PF"} { error "halo_timing: $build/$top.spef is not at nominal capacitance ($line)" }
puts $target $corner_unit
fcopy $source $target
close $source
close $target
read_spef $pair_spef
puts "halo_timing: view $view, the pair's wires with capacitance unit [lrange $corner_unit 1 end]"

# fail on a driver without wires that has loads
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set failures 0
set loaded 0
foreach line [split $text \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} continue
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
        if {$loaded < 10} { puts "FAIL no parasitics on [get_full_name $pin], which has loads" }
        incr loaded
    }
}
puts "halo_timing: $loaded drivers with loads and no parasitics"
if {$loaded} { incr failures }

# time the mode with the copies' clock trees
# The views carry each copy's tree as arcs that count only under a propagated clock.
set ::clock_tree_built 1
read_sdc constraints/pair_$mode.sdc
set_propagated_clock [all_clocks]
puts "halo_timing: $top in mode $mode at corner $corner ($cells)"

# list the hops: halo data, tag and valid east, credits west
# Each group's width is fixed by the link, so a pin missing from the settings' list fails too.
set expected {data 16 tag 8 valid 1 credit 4}
set hops {}
foreach pair $halo_pin_pairs {
    lassign $pair west east
    if {[regexp {^west_halo_(data|tag|valid)} $west -> group]} {
        lappend hops $group [lindex $copies 0]/$east [lindex $copies 1]/$west
    } elseif {[regexp {^west_credit} $west]} {
        lappend hops credit [lindex $copies 1]/$west [lindex $copies 0]/$east
    } else {
        puts "FAIL halo pin pair $west and $east belongs to no group"
        incr failures
    }
}
dict for {group count} $expected {
    set found [llength [lsearch -all -exact [lmap {name from to} $hops { set name }] $group]]
    puts "halo_timing: $group group, $found hops, $count expected"
    if {$found != $count} {
        puts "FAIL $group group has $found hops, not $count"
        incr failures
    }
}

# time every hop for setup and hold
set worst {}
foreach {group from to} $hops {
    set slacks {}
    foreach {check delay} {setup max hold min} {
        if {![llength [get_pins -quiet $from]] || ![llength [get_pins -quiet $to]]} {
            puts "FAIL $group hop $from to $to: no such pin"
            incr failures
            break
        }
        set path [lindex [find_timing_paths -through [get_pins $from] -to [get_pins $to] -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            set open [find_timing_paths -through [get_pins $from] -to [get_pins $to] -path_delay $delay -unconstrained]
            set reason [expr {[llength $open] ? "not constrained" : "not found"}]
            puts "FAIL $group hop $from to $to: $check path $reason"
            incr failures
            continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {$endpoint ne $to || ![string is double -strict $slack] || abs($slack) > 1e6} {
            puts "FAIL $group hop $from to $to: $check path ends at $endpoint with slack $slack"
            incr failures
            continue
        }
        lappend slacks $check [format %.3f $slack]
        if {![dict exists $worst $group $check] || $slack < [dict get $worst $group $check]} {
            dict set worst $group $check $slack
        }
        if {$slack < 0} {
            puts "FAIL $group hop $from to $to: $check slack [format %.3f $slack] ns"
            incr failures
        }
    }
    puts "halo_timing: $group $from to $to, slack in ns: $slacks"
}

# report the worst slack of each group
dict for {group count} $expected {
    foreach check {setup hold} {
        if {![dict exists $worst $group $check]} {
            puts "FAIL no $check slack of the $group group"
            incr failures
            continue
        }
        puts "FIGURE halo_${group}_${check}_${mode}_${corner}_ns [format %.3f [dict get $worst $group $check]]"
    }
}

# show the worst paths of the hop east and west
set east_pins [get_pins [lmap {group from to} $hops { if {$group eq "credit"} continue; set to }]]
set west_pins [get_pins [lmap {group from to} $hops { if {$group ne "credit"} continue; set to }]]
foreach pins [list $east_pins $west_pins] {
    foreach delay {max min} {
        report_checks -to $pins -path_delay $delay -format full_clock_expanded -digits 3
    }
}

# verdict
set count [expr {[llength $hops] / 3}]
if {$failures} {
    puts "FAIL halo_timing: $failures faults among $count hops in $mode at $corner"
    exit 1
}
puts "PASS halo_timing: $count hops found, constrained and met for setup and hold in $mode at $corner"
