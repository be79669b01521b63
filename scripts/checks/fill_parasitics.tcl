# Corner extraction of the filled layout

set spef_folder [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "build/checks/fill"}]
file mkdir $spef_folder

# count the fill by layer
# A layout of a filled release that reaches this check without its FILLS section would be timed as if unfilled,
# so it stops the check.
set fill_counts {}
foreach fill [[ord::get_db_block] getFills] {
    dict incr fill_counts [[$fill getTechLayer] getName]
}
if {![dict size $fill_counts]} { error "fill_parasitics: no metal fill in $design, which must hold a FILLS section" }
puts "fill_parasitics: [join [lmap {layer count} $fill_counts { list $layer $count }] {, }] fill shapes in $design"

# remove the metal fill
proc remove_fill {} {
    foreach fill [[ord::get_db_block] getFills] {
        odb::dbFill_destroy $fill
    }
}

# extract the wires at the corner's RC
# The kit's rules hold one model, so the corner's capacitance scale goes onto the C_UNIT of the nominal SPEF, as
# in the ECO stage.
proc extract_corner {} {
    extract_parasitics -for_timing -ext_model_file $::extraction_rules
    set scale [dict get $::capacitance_scale $::corner]
    if {$scale == 1.0} return
    set nominal $::spef_folder/nominal_[pid].spef
    set scaled $::spef_folder/${::corner}_[pid].spef
    write_spef $nominal
    set source [open $nominal]
    set target [open $scaled w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $target "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $target $line
    }
    if {[eof $source]} { error "fill_parasitics: no C_UNIT line in $nominal" }
    fcopy $source $target
    close $source
    close $target
    read_spef $scaled
    file delete $nominal $scaled
    puts "fill_parasitics: corner $::corner, capacitance scaled by $scale"
}

extract_corner
