# cpe_stripe picture without fill

source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]

# read layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# show placement density and SRAM outlines alone
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement Alpha 200
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement ShowLegend 1

# name each SRAM at its center
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    regsub {^u_([a-z_]+).*$} $name {\1} unit
    set label [string trim "$unit [join [regexp -all -inline {\d+} $name] .]"]
    add_label -position [center_of $inst $dbu] -anchor center -color white -size 12 $label
}

# mark the clock gates
# A gate is about 3 pixels wide in the picture, so a cross is drawn over each one as well as its highlight.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    gui::highlight_inst [$inst getName] 0
    add_label -position [center_of $inst $dbu] -anchor center -color cyan -size 10 "+"
    incr gates
}
puts "picture: $gates clock gates marked"

# mark each spare cluster at its middle
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}_\\d+_\\d+)_" [$inst getName] -> cluster]} continue
    lassign [center_of $inst $dbu] x y
    dict lappend clusters $cluster [list $x $y]
}
dict for {cluster points} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    add_label -position [list $x $y] -anchor center -color magenta -size 10 "s"
}
puts "picture: [dict size $clusters] spare clusters marked"

# key beside the die, under the legend of the heat map
set die [$block getDieArea]
set key_x [expr {[$die xMax] / double($dbu) + 30}]
set key_y [expr {[$die yMax] / double($dbu) - 600}]
add_label -position [list $key_x $key_y] -anchor "left center" -color white -size 11 "cell density"
add_label -position [list $key_x [expr {$key_y - 100}]] -anchor "left center" -color cyan -size 11 "+ clock gate"
add_label -position [list $key_x [expr {$key_y - 200}]] -anchor "left center" -color magenta -size 11 "s spare cluster"

# draw the die at 3.3 um a pixel
# The legend of the heat map is drawn in the upper right corner of the picture, so a margin on the right keeps
# it off the die.
set area [list [expr {[$die xMin] / double($dbu) - 20}] [expr {[$die yMin] / double($dbu) - 20}] \
    [expr {[$die xMax] / double($dbu) + 400}] [expr {[$die yMax] / double($dbu) + 20}]]
save_image -area $area -resolution 3.3 $build/${stage}_nofill.png
puts "picture: $build/${stage}_nofill.png"
