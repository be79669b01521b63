# cpe_stripe constraints of one mode

source flow/settings.tcl
set_thread_count [expr {min($threads, 4)}]
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/views"}]
set mode $::env(HANDOFF_MODE)
set constraints [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set output [dict get [list func $views/$top.sdc shift $views/${top}_shift.sdc] $mode]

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

# write the mode's constraints as timed after the tree
# The port budgets then count from the mean clock arrival on the extracted wires, as in sign-off, and the
# written file needs none of the project's scripts.
extract_parasitics -for_timing -ext_model_file $extraction_rules
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
write_sdc $output
puts "handoff: $mode constraints in $output"
