# cpe_stripe floorplan

set checkpoint netlist
source flow/load.tcl
set block [ord::get_db_block]

# record the register count of the netlist
odb::dbIntProperty_create $block synth_registers [register_count]
puts "floorplan: [register_count] registers from synthesis"

# size the die from the netlist
# Scan flops are counted at their own size, because the scan stage swaps every register before placement.
set scan_growth 0.0
foreach {plain scan} $scan_swap {
    set plain_master [[ord::get_db] findMaster $plain]
    set scan_master [[ord::get_db] findMaster $scan]
    if {$plain_master eq "NULL" || $scan_master eq "NULL"} continue
    set extra [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$plain_master getHeight] / 1e6}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain} { set scan_growth [expr {$scan_growth + $extra}] }
    }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
if {$die_width eq ""} {
    set core_area [expr {(($cell_area + $scan_growth) * (1.0 + $repair_growth) + $macro_area) / $utilization}]
    # solve (w - 2 mx) (2 w - 2 my) = core area for w
    set a 2.0
    set b [expr {-2.0 * $core_margin_y - 4.0 * $core_margin_x}]
    set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
    set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set die_width [expr {ceil($width / $width_step) * $width_step}]
}
set die_height [expr {2.0 * $die_width}]
puts "floorplan: cells [format %.0f $cell_area] um2, scan growth [format %.0f $scan_growth] um2, macros [format %.0f $macro_area] um2"
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um"

# make die, core and rows
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $site

# take the core as the rows left it
# The rows fill the core in whole sites and rows, so its top and east edges come out slightly inside the asked ones.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1

# find macros by master, ordered by name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set rowbufs [macros_of $rowbuf_master]
set weights [macros_of $weight_master]
set halos [macros_of $halo_master]
if {[llength $rowbufs] != 8 || [llength $weights] != 2 || [llength $halos] != 1} {
    error "floorplan: expected 8 row buffers, 2 weight stores and 1 halo store, found [llength $rowbufs], [llength $weights], [llength $halos]"
}
set rowbuf_w [expr {[[[lindex $rowbufs 0] getMaster] getWidth] / double($dbu)}]
set rowbuf_h [expr {[[[lindex $rowbufs 0] getMaster] getHeight] / double($dbu)}]
set weight_w [expr {[[[lindex $weights 0] getMaster] getWidth] / double($dbu)}]
set weight_h [expr {[[[lindex $weights 0] getMaster] getHeight] / double($dbu)}]
set halo_h [expr {[[[lindex $halos 0] getMaster] getHeight] / double($dbu)}]

# snap a macro corner to the site and row grid, down or up
proc snap {value step origin} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }
proc snap_up {value step origin} { expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step} }
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# place row buffers: two banks of 2 x 2 below the north strip
# The upper pair of a bank keeps its pins down (R0) and the lower pair is mirrored (MX), so their pin edges face one read channel.
set columns [list [snap_up [expr {$core_left + $macro_gap}] 0.48 $core_left]]
lappend columns [snap_up [expr {[lindex $columns 0] + $rowbuf_w + $column_gap}] 0.48 $core_left]
set bank_top [expr {$core_top - $north_strip}]
for {set bank 0} {$bank < 2} {incr bank} {
    set upper_y [snap [expr {$bank_top - $rowbuf_h}] 3.78 $core_bottom]
    set lower_y [snap [expr {$upper_y - $read_channel - $rowbuf_h}] 3.78 $core_bottom]
    foreach word {0 1 2 3} {
        set inst [lindex $rowbufs [expr {4 * $bank + $word}]]
        set x [lindex $columns [expr {$word % 2}]]
        if {$word < 2} { put_macro $inst $x $upper_y R0 } else { put_macro $inst $x $lower_y MX }
    }
    set bank_top [expr {$lower_y - $macro_gap}]
}

# place halo store under bank 1, pins south
set halo_y [snap [expr {$bank_top - $halo_h}] 3.78 $core_bottom]
put_macro [lindex $halos 0] [lindex $columns 0] $halo_y R0

# place weight store flush with the south edge, pin edges facing
set weight_x [snap [expr {$core_right - $macro_gap - $weight_w}] 0.48 $core_left]
set upper_y [snap_up [expr {$core_bottom + $weight_h + $read_channel}] 3.78 $core_bottom]
put_macro [lindex $weights 0] $weight_x $core_bottom MX
put_macro [lindex $weights 1] $weight_x $upper_y R0

# cut rows around macros
# Rows are left out of the gaps beside macros, because no strap would cross their short rails there.
cut_rows -halo_width_x [expr {$macro_gap + 1.0}] -halo_width_y $macro_halo

# block the gaps between stacked macros
# Cells in a gap of 20 um have their pins under the wires that pass between the banks, so the gaps carry wires only.
# A gap that ends within the macro gap of the core edge is blocked up to the edge, because the pocket left
# there is too small for a spare cell cluster and too far from the clusters around it.
set stacked [concat $rowbufs $halos $weights]
set edge_pocket [expr {int(($macro_gap + 1.0) * $dbu)}]
foreach upper $stacked {
    foreach lower $stacked {
        set upper_box [$upper getBBox]
        set lower_box [$lower getBBox]
        set gap [expr {([$upper_box yMin] - [$lower_box yMax]) / double($dbu)}]
        set left [expr {max([$upper_box xMin], [$lower_box xMin])}]
        set right [expr {min([$upper_box xMax], [$lower_box xMax])}]
        if {$gap <= 0 || $gap >= $read_channel || $right <= $left} continue
        if {$left - [$core xMin] <= $edge_pocket} { set left [$core xMin] }
        if {[$core xMax] - $right <= $edge_pocket} { set right [$core xMax] }
        create_blockage -region [list [expr {$left / double($dbu)}] [expr {[$lower_box yMax] / double($dbu)}] \
            [expr {$right / double($dbu)}] [expr {[$upper_box yMin] / double($dbu)}]]
    }
}

# hold SRAM registers at their pins
# A register that takes read data or drives an SRAM input is fenced into a band along the pin edge of its macro.
# One that serves the macros on both sides of a channel is fenced into the strip between their bands, because
# the placer cannot legalize cells in overlapping fences. The read path has under 0.5 ns for wire.
proc pin_band {inst depth} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
}
set band_depth [expr {int($register_band * $dbu)}]
set served {}
foreach macro [concat $rowbufs $weights $halos] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![is_register $inst]} continue
            if {[$iterm isOutputSignal] != [$other isInputSignal]} continue
            if {[[$other getMTerm] getSigType] eq "CLOCK"} continue
            dict set served $inst $macro 1
        }
    }
}
set fences {}
set unfenced 0
foreach inst [dict keys $served] {
    set bands [lsort -unique [lmap macro [dict keys [dict get $served $inst]] { pin_band $macro $band_depth }]]
    set left [tcl::mathfunc::min {*}[lmap box $bands { lindex $box 0 }]]
    set right [tcl::mathfunc::max {*}[lmap box $bands { lindex $box 2 }]]
    set bottoms [lsort -integer -unique [lmap box $bands { lindex $box 1 }]]
    set tops [lsort -integer -unique [lmap box $bands { lindex $box 3 }]]
    if {[llength $bottoms] == 1} {
        set box [list $left [lindex $bottoms 0] $right [lindex $tops 0]]
    } elseif {[llength $bottoms] == 2 && [lindex $bottoms 1] - [lindex $tops 0] >= 2 * 3.78 * $dbu
              && [lindex $bottoms 1] - [lindex $tops 0] <= $read_channel * $dbu} {
        set box [list $left [lindex $tops 0] $right [lindex $bottoms 1]]
    } else {
        incr unfenced
        continue
    }
    dict lappend fences $box $inst
}
set index 0
foreach box [dict keys $fences] {
    set region [odb::dbRegion_create $block sram_registers_$index]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region sram_registers_$index]
    foreach inst [dict get $fences $box] { $group addInst $inst }
    incr index
}
puts "floorplan: [dict size $served] SRAM registers in $index fences, $unfenced serve macros apart"

# place a pin at its centre on a track
proc put_pin {name layer x y size} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
proc spread {names layer first last y size} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        put_pin $name $layer [expr {0.24 + [snap [expr {$first + $index * $step}] 0.48 0.0]}] $y $size
        incr index
    }
}

# place core_clk at the north centre and the other north pins east of the row buffers
set centre [expr {$die_width / 2.0}]
set north_y [expr {$die_height - [lindex $vertical_pin_size 1] / 2.0}]
put_pin $clock_pin $vertical_pin_layer [expr {0.24 + [snap $centre 0.48 0.0]}] $north_y $vertical_pin_size
set stack_east [expr {[lindex $columns 1] + $rowbuf_w + $macro_gap}]
spread $north_pins $vertical_pin_layer [expr {$stack_east + $pin_margin}] [expr {$core_right - $pin_margin}] $north_y $vertical_pin_size

# place south pins beside the weight store
set south_y [expr {[lindex $vertical_pin_size 1] / 2.0}]
spread $south_pins $vertical_pin_layer [expr {$core_left + $pin_margin}] [expr {$weight_x - $pin_margin}] $south_y $vertical_pin_size

# place west and east halo pins in pairs just south of the halo store
set west_x [expr {[lindex $halo_pin_size 0] / 2.0}]
set east_x [expr {$die_width - [lindex $halo_pin_size 0] / 2.0}]
set pair_y [snap [expr {$halo_y - $halo_pin_drop}] 0.42 0.0]
foreach pair $halo_pin_pairs {
    lassign $pair west east
    put_pin $west $halo_pin_layer $west_x $pair_y $halo_pin_size
    put_pin $east $halo_pin_layer $east_x $pair_y $halo_pin_size
    set pair_y [expr {$pair_y - $halo_pin_pitch}]
}

# report and save
report_design_area
puts "floorplan: utilization of the core [format %.1f [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom) / 1.0)}]]% before scan"
write_db $build/floorplan.odb
