# Timing of the filled layout at one corner and mode

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set ::env(CHECK_PARASITICS) scripts/checks/fill_parasitics.tcl
source scripts/checks/load_routed.tcl
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc ns {value} { format %.3f $value }
proc timed {slack} { expr {abs($slack) < 1e6} }

# slack and limits with fill
set setup_filled [sta::worst_slack -max]
set hold_filled [sta::worst_slack -min]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
set limits {}
foreach kind {slew capacitance fanout} {
    dict set limits $kind [list [sta::max_${kind}_violation_count] [sta::max_${kind}_check_slack]]
}
puts "fill_timing: mode $mode corner $corner with fill, setup [ns $setup_filled] ns, hold [ns $hold_filled] ns"

# slack without fill
remove_fill
extract_corner $corner $spef_folder
set setup_open [sta::worst_slack -max]
set hold_open [sta::worst_slack -min]
puts "fill_timing: mode $mode corner $corner without fill, setup [ns $setup_open] ns, hold [ns $hold_open] ns"

# judge setup with fill, and hold at the worse of the two extractions
# Added capacitance can slow either the launch or the capture branch of the clock, and the extraction's model of
# fill is not exact, so hold is held to both.
set hold [expr {min($hold_filled, $hold_open)}]
result [expr {[timed $setup_filled] && [timed $hold_filled]}] "mode $mode corner $corner paths timed"
result [expr {$setup_filled >= 0}] "mode $mode corner $corner setup slack [ns $setup_filled] ns with fill\
    ([ns $setup_open] ns without)"
result [expr {$hold >= 0}] "mode $mode corner $corner hold slack [ns $hold] ns, the worse of [ns $hold_filled] ns\
    with fill and [ns $hold_open] ns without"
set units {slew " ns" capacitance " pF" fanout ""}
dict for {kind figures} $limits {
    lassign $figures count slack
    result [expr {$count == 0}] "mode $mode corner $corner max $kind: $count violations, worst slack\
        [format %.4g $slack][dict get $units $kind]"
}

# verdict
puts "FIGURE setup_slack_filled_${mode}_${corner}_ns [ns $setup_filled]"
puts "FIGURE setup_slack_unfilled_${mode}_${corner}_ns [ns $setup_open]"
puts "FIGURE hold_slack_filled_${mode}_${corner}_ns [ns $hold_filled]"
puts "FIGURE hold_slack_unfilled_${mode}_${corner}_ns [ns $hold_open]"
puts "FIGURE hold_slack_worse_${mode}_${corner}_ns [ns $hold]"
dict for {kind figures} $limits {
    puts "FIGURE max_${kind}_violations_filled_${mode}_${corner} [lindex $figures 0]"
}
if {$failures} {
    puts "FAIL fill_timing: mode $mode corner $corner, $failures checks failed"
    exit 1
}
puts "PASS fill_timing: mode $mode corner $corner"
