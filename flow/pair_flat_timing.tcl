# cpe_pair flat timing of one mode and corner

source flow/pair_settings.tcl
set_thread_count [expr {min($threads, 4)}]
set mode $::env(PAIR_MODE)
set corner $::env(PAIR_CORNER)
set flat $::env(PAIR_FLAT)
file mkdir $flat

# read views of this corner alone
set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} { error "pair_flat_timing: unknown corner $corner" }
lassign [lrange $corners $index [expr {$index + 2}]] name cells srams
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
    set lib [sram_liberty $master $srams]
    read_liberty $lib
}

# link the routed copies under the pair
read_verilog $views/$block_master.v
read_verilog $build/final.v
link_design $top

# take the mode's constraints, at another period if asked
set ::clock_tree_built 1
set constraints constraints/pair_$mode.sdc
if {[info exists ::env(PAIR_PERIOD)]} {
    set channel [open $constraints]
    set text [read $channel]
    close $channel
    set constraints $flat/pair_${mode}_$::env(PAIR_PERIOD).sdc
    regsub -- {-period \S+} $text "-period $::env(PAIR_PERIOD)" text
    set channel [open $constraints w]
    puts -nonewline $channel $text
    close $channel
    puts "pair_flat_timing: clock period $::env(PAIR_PERIOD) ns from $constraints"
}

# read the wires of both copies at the corner's RC
set block_spef $views/${block_master}_$corner.spef
foreach copy $copies {
    read_spef -path $copy $block_spef
}

# scale the pair's own wires as the copies' are
# The pair is extracted once, at nominal RC. Its copy for this corner takes the C_UNIT line of the copies' SPEF,
# which carries the corner's capacitance scaling.
set channel [open $block_spef]
while {[gets $channel line] >= 0 && ![regexp {^\*C_UNIT\s} $line]} {}
close $channel
if {![regexp {^\*C_UNIT\s+\S+\s+PF$} $line]} { error "pair_flat_timing: no C_UNIT in PF in $block_spef" }
set corner_unit $line
set source [open $build/$top.spef]
set pair_spef $flat/${top}_${mode}_$corner.spef
set target [open $pair_spef w]
while {[gets $source line] >= 0 && ![regexp {^\*C_UNIT\s} $line]} {
    puts $target $line
}
if {$line ne "*C_UNIT 1 PF"} { error "pair_flat_timing: $build/$top.spef is not at nominal capacitance ($line)" }
puts $target $corner_unit
fcopy $source $target
close $source
close $target
read_spef $pair_spef
puts "pair_flat_timing: wires of the copies and the pair with capacitance unit [lrange $corner_unit 1 end]"

# fail on a driver without wires that has loads
# Outputs that drive nothing, such as the halo store's unused read port, have no wires and are let through.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
set loaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    incr bare
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
        if {$loaded < 10} { puts "FAIL no parasitics on $name, which has loads" }
        incr loaded
    }
}
puts "pair_flat_timing: $bare drivers without parasitics, $loaded of them with loads"

# time with the copies' clock trees
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "pair_flat_timing: $top in mode $mode at corner $corner ($cells), both copies and the pair's wires"

# report the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set failures [expr {$loaded > 0}]
foreach {check delay} {setup max hold min} {
    set slack [sta::worst_slack -$delay]
    puts "FIGURE pair_flat_${check}_${mode}_${corner}_ns [format %.3f $slack]"
    if {$slack < 0} {
        puts "FAIL $check slack [format %.3f $slack] ns in $mode at $corner"
        incr failures
    }
}

# report the halo hops between the copies: data east, credits west
set hops [list east_data [get_pins -hierarchical u_stripe1/west_halo_*] west_credits [get_pins -hierarchical u_stripe0/east_credit*]]
foreach {hop pins} $hops {
    if {![llength $pins]} {
        puts "FAIL no pins for the $hop hop"
        incr failures
        continue
    }
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            puts "FAIL no $check path for the $hop hop"
            incr failures
            continue
        }
        set slack [get_property $path slack]
        puts "FIGURE pair_halo_${hop}_${check}_${mode}_${corner}_ns [format %.3f $slack]"
        report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 3
    }
}

# verdict
if {$failures} {
    puts "FAIL pair_flat_timing: $failures checks failed in $mode at $corner"
    exit 1
}
puts "PASS pair_flat_timing: no negative slack in $mode at $corner"
