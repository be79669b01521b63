# Corner extraction of the filled layout

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set spef_folder [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "$check_dir/fill"}]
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

# extract with the fill grounded
puts "fill_parasitics: [ground_fill] fill shapes taken as grounded wires"
extract_corner $corner $spef_folder
puts "fill_parasitics: corner $corner, capacitance scaled by [dict get $capacitance_scale $corner]"
