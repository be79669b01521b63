# cpe_stripe_eco picture: the spares that the change used and its new wiring

source flow/settings.tcl
set eco_build $::env(ECO_BUILD)

# read layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $eco_build/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# show the SRAMs and the highlights alone
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# highlight the changed nets and mark the used spares
set nets 0
foreach name [read_list $eco_build/changed.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getWire]] == 0} continue
    gui::highlight_net $name 1
    incr nets
}
set spares 0
foreach name [read_list $eco_build/used_spares.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture_eco: no instance $name" }
    set box [$inst getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    add_label -position $center -anchor center -color cyan -size 14 "o"
    incr spares
}
puts "picture_eco: $nets changed nets highlighted, $spares used spares marked"

# key beside the die
set die [$block getDieArea]
set key_x [expr {[$die xMax] / double($dbu) + 30}]
set key_y [expr {[$die yMax] / double($dbu) - 200}]
add_label -position [list $key_x $key_y] -anchor "left center" -color cyan -size 11 "o used spare"
add_label -position [list $key_x [expr {$key_y - 100}]] -anchor "left center" -color yellow -size 11 "new wiring"

# draw the die at 3.3 um a pixel
set area [list [expr {[$die xMin] / double($dbu) - 20}] [expr {[$die yMin] / double($dbu) - 20}] \
    [expr {[$die xMax] / double($dbu) + 400}] [expr {[$die yMax] / double($dbu) + 20}]]
save_image -area $area -resolution 3.3 $eco_build/eco_picture.png
puts "picture_eco: $eco_build/eco_picture.png"
