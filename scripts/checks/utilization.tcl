# Utilization check of the routed block

source flow/settings.tcl
source [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "scripts/checks/targets.tcl"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.def"}]
if {![file exists $design]} { error "no routed design $design" }

# read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "utilization: read $design"

# add up cells, spare cells and macros, fill aside
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set cells 0
set spares 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [$master getName] in $fill_cells} {
        incr fill
    } elseif {[string match ${spare_prefix}_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# divide by the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts "utilization: die [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um, core [expr {[$core dx] / $dbu}] x [expr {[$core dy] / $dbu}] um"
puts "utilization: $cells cells [format %.0f $cell_area] um2, $spares spare cells [format %.0f $spare_area] um2, macros [format %.0f $macro_area] um2, $fill fill cells left out"
if {$core_area <= 0} {
    puts "FAIL utilization: the core has no area"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set bare_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "FIGURE utilization_pct [format %.2f $utilization]"
puts "FIGURE utilization_without_spares_pct [format %.2f $bare_utilization]"
puts "FIGURE spare_share_pct [format %.2f [expr {100.0 * $spare_area / $core_area}]]"

# verdict on both figures
set failed 0
foreach figure [list $utilization $bare_utilization] label {"with spare cells" "without spare cells"} {
    set text "utilization [format %.2f $figure]% $label of a [format %.0f $core_area] um2 core, target $utilization_pct%, allowed $min_utilization_pct to $max_utilization_pct%"
    if {$figure < $min_utilization_pct || $figure > $max_utilization_pct} {
        puts "FAIL $text"
        incr failed
    } else {
        puts "PASS $text"
    }
}
if {$failed} { exit 1 }
