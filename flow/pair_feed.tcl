# cpe_pair clock feed delay of one corner

source flow/pair_settings.tcl
set_thread_count [expr {min($threads, 4)}]
set corner $::env(PAIR_CORNER)

# read views of this corner alone
set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} { error "pair_feed: unknown corner $corner" }
lassign [lrange $corners $index [expr {$index + 2}]] name cells srams
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $views/${block_master}_$corner.lib

# read the routed pair with its wires at the corner's RC
read_db $build/final.odb
set source [open $build/$top.spef]
set spef $build/${top}_feed_$corner.spef
set target [open $spef w]
while {[gets $source line] >= 0 && ![regexp {^\*C_UNIT\s} $line]} {
    puts $target $line
}
if {$line ne "*C_UNIT 1 PF"} { error "pair_feed: $build/$top.spef is not at nominal capacitance ($line)" }
puts $target "*C_UNIT [dict get $capacitance_scale $corner] PF"
fcopy $source $target
close $source
close $target
read_spef $spef

# time the clock from the port to the copies' pins with the derates of the constraints
# The pair's constraints add this delay to the copies' register arrival, so that the port budgets count from the
# copies' registers.
create_clock -name core_clk_pin -period 6.45 [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set late 0.0
set early 1e9
foreach copy $copies {
    set pin [get_pins $copy/core_clk]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
}
set channel [open $build/clock_feed_$corner.tcl w]
puts $channel "dict set pair_feed $corner {late [format %.3f $late] early [format %.3f $early]}"
close $channel
file delete $spef
puts "pair_feed: $corner clock at the copies' pins [format %.3f $early] to [format %.3f $late] ns"
