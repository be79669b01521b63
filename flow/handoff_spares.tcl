# cpe_stripe spare cell list

source flow/settings.tcl
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/views"}]

# read the routed block
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build/eco.odb
if {[[ord::get_db_block] getName] ne $top} { error "handoff: $build/eco.odb holds [[ord::get_db_block] getName], not $top" }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# list every spare cell by cluster, with its place in um
set pattern "^(${spare_prefix}_\\d+_\\d+)_.+_\\d+\$"
set rows {}
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    lappend rows [list $cluster [$inst getName] [[$inst getMaster] getName] \
        [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] [$inst getOrient]]
}
if {![llength $rows]} { error "handoff_spares: no spare cells in $build/eco.odb" }

# write the list
set output $views/${top}_spares.csv
set channel [open $output.[pid] w]
puts $channel "cluster,instance,type,x_um,y_um,orientation"
foreach row [lsort -dictionary -index 1 $rows] {
    puts $channel [join $row ,]
}
close $channel
file rename -force $output.[pid] $output
puts "handoff_spares: [llength $rows] spare cells in $output"
