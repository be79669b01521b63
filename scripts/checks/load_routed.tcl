# Load the routed design at one corner

source flow/settings.tcl
source [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "scripts/checks/targets.tcl"}]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/eco.odb"}]
if {![file exists $design]} { error "no routed design $design" }
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

# read views of the corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} { error "unknown corner $corner" }
lassign [lrange $corners $index [expr {$index + 2}]] name cells srams
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
    set lib [sram_liberty $master $srams]
    read_liberty $lib
}

# read the routed design and its constraints
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc}]
set_propagated_clock [all_clocks]

# extract the routed wires at the corner's RC with the fill grounded, or as the script that CHECK_PARASITICS names
if {[info exists ::env(CHECK_PARASITICS)]} {
    source $::env(CHECK_PARASITICS)
} else {
    puts "load: [ground_fill] fill shapes taken as grounded wires"
    extract_corner $corner [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "$check_dir/spef"}]
}
puts "load: $design at corner $corner ($cells), wires extracted"
