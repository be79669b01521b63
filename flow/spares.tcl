# cpe_stripe spare cells

set checkpoint place_global
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# lay out one cluster
# The cells go widest first into the row with the least width used, so that the rows come out nearly equal.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set members {}
foreach {master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    for {set n 0} {$n < $count} {incr n} {
        lappend members [list $master $n [[$db findMaster $master] getWidth]]
    }
}
set used [lrepeat $spare_cluster_rows 0]
set layout {}
foreach member [lsort -integer -decreasing -index 2 $members] {
    set row 0
    for {set index 1} {$index < $spare_cluster_rows} {incr index} {
        if {[lindex $used $index] < [lindex $used $row]} { set row $index }
    }
    lappend layout [list {*}[lrange $member 0 1] [lindex $used $row] $row]
    lset used $row [expr {[lindex $used $row] + [lindex $member 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$used]
set cluster_height [expr {$spare_cluster_rows * $row_height}]
puts "spares: [llength $members] cells a cluster in $spare_cluster_rows rows, [um $cluster_width] x [um $cluster_height] um"

# collect the row segments by height
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# collect keep-outs: macros with their halos, placement blockages, fences and the halo port registers
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
set macro_halos {}
set halo_x [dbu [expr {$macro_gap + 1.0}]]
set halo_y [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend macro_halos [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set blocked [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [box_of $box] }
}
set port_registers {}
foreach side {west east} {
    foreach {inst bterm} [halo_port_registers $side] { lappend port_registers [box_of [$inst getBBox]] }
}
set keepouts [concat $macro_halos $blocked $fences $port_registers]
puts "spares: [llength $keepouts] keep-outs"

# test a cluster's south-west corner
# Every row of the cluster must exist under its whole width, and the cluster keeps its clearance from every
# keep-out and from the clusters placed before it.
set clusters {}
set clearance [dbu $spare_clearance]
proc overlaps {box other margin} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    expr {$x0 < $a1 + $margin && $a0 < $x1 + $margin && $y0 < $b1 + $margin && $b0 < $y1 + $margin}
}
proc fits {x y} {
    set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
    for {set row 0} {$row < $::spare_cluster_rows} {incr row} {
        set row_y [expr {$y + $row * $::row_height}]
        if {![dict exists $::segments $row_y]} { return 0 }
        set covered 0
        foreach segment [dict get $::segments $row_y] {
            lassign $segment left right
            if {$x >= $left && [lindex $box 2] <= $right && ($x - $left) % $::site_width == 0} { set covered 1; break }
        }
        if {!$covered} { return 0 }
    }
    foreach keepout $::keepouts {
        if {[overlaps $box $keepout $::clearance]} { return 0 }
    }
    foreach cluster $::clusters {
        if {[overlaps $box [lindex $cluster 1] $::clearance]} { return 0 }
    }
    return 1
}

# list the offsets to try around a grid point, nearest first
set search [dbu $spare_pitch]
set x_step [expr {5 * $site_width}]
set offsets {}
for {set dy [expr {-($search / $row_height) * $row_height}]} {$dy <= $search} {incr dy $row_height} {
    for {set dx [expr {-($search / $x_step) * $x_step}]} {$dx <= $search} {incr dx $x_step} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

# find the nearest free corner for a cluster centred on a point
proc free_corner {x y} {
    set core $::core
    set x [expr {[$core xMin] + int(floor(($x - $::cluster_width / 2.0 - [$core xMin]) / $::site_width)) * $::site_width}]
    set y [expr {[$core yMin] + int(floor(($y - $::cluster_height / 2.0 - [$core yMin]) / $::row_height)) * $::row_height}]
    foreach offset $::offsets {
        lassign $offset distance dx dy
        if {[fits [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}] $distance] }
    }
    return {}
}

# find the control units' regions on a grid of tiles
# A tile belongs to a unit's region when it holds a share of the unit's registers, taken from the global placement.
proc lattice {pitch} {
    set core $::core
    set columns [expr {max(1, int(round([um [$core dx]] / $pitch)))}]
    set rows [expr {max(1, int(round([um [$core dy]] / $pitch)))}]
    list $columns $rows [expr {[$core dx] / double($columns)}] [expr {[$core dy] / double($rows)}]
}
lassign [lattice $spare_control_pitch] tile_columns tile_rows tile_dx tile_dy
set unit_registers {}
set unit_tiles {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $spare_control_units} continue
    lassign [$inst getLocation] x y
    set tile [list [expr {int(($y - [$core yMin]) / $tile_dy)}] [expr {int(($x - [$core xMin]) / $tile_dx)}]]
    dict incr unit_registers $unit
    dict incr unit_tiles [list $unit {*}$tile]
}
set control_tiles {}
foreach unit $spare_control_units {
    if {![dict exists $unit_registers $unit]} { error "spares: no register of $unit" }
    set total [dict get $unit_registers $unit]
    set tiles 0
    dict for {key count} $unit_tiles {
        lassign $key name tile_row tile_column
        if {$name ne $unit || $count < $spare_region_share * $total} continue
        dict set control_tiles [list $tile_row $tile_column] 1
        incr tiles
    }
    puts "spares: $unit has $total registers, its region $tiles tiles of [format %.0f [um $tile_dx]] x [format %.0f [um $tile_dy]] um"
}
puts "spares: [dict size $control_tiles] control tiles"

# list the grid points
# The control tiles take a point each at their centre, and the coarse grid a point at each of its centres that
# lies in no control tile.
set points {}
foreach tile [dict keys $control_tiles] {
    lassign $tile tile_row tile_column
    lappend points [list control [expr {[$core xMin] + ($tile_column + 0.5) * $tile_dx}] [expr {[$core yMin] + ($tile_row + 0.5) * $tile_dy}]]
}
lassign [lattice $spare_pitch] columns rows pitch_x pitch_y
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set tile [list [expr {int(($y - [$core yMin]) / $tile_dy)}] [expr {int(($x - [$core xMin]) / $tile_dx)}]]
        if {![dict exists $control_tiles $tile]} { lappend points [list grid $x $y] }
    }
}
puts "spares: [llength $points] grid points, coarse pitch [format %.1f [um $pitch_x]] x [format %.1f [um $pitch_y]] um"

# find the centre of a cluster's box, and the nearest cluster to a point
proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
proc nearest_cluster {x y} {
    set best 1e12
    foreach cluster $::clusters {
        lassign [centre [lindex $cluster 1]] cx cy
        set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
    }
    return $best
}

# place a cluster's box at a corner
proc add_cluster {kind x y} {
    lappend ::clusters [list $kind [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]]
}

# place clusters at the grid points
# Points whose own place is free go first, so that a moved point sees every cluster that stays on the grid.
set merge [dbu $spare_merge]
set moved {}
foreach point $points {
    lassign $point kind x y
    lassign [free_corner $x $y] corner_x corner_y distance
    if {$corner_x eq ""} { error "spares: no free place within $spare_pitch um of [um $x] [um $y]" }
    if {$distance > $row_height} { lappend moved $point; continue }
    add_cluster $kind $corner_x $corner_y
}
set merged 0
foreach point $moved {
    lassign $point kind x y
    lassign [free_corner $x $y] corner_x corner_y distance
    if {$corner_x eq ""} { error "spares: no free place within $spare_pitch um of [um $x] [um $y]" }
    lassign [centre [list $corner_x $corner_y [expr {$corner_x + $cluster_width}] [expr {$corner_y + $cluster_height}]]] cx cy
    if {[nearest_cluster $cx $cy] < $merge} { incr merged; continue }
    add_cluster $kind $corner_x $corner_y
}
puts "spares: [llength $clusters] clusters on the grid, [llength $moved] points moved off keep-outs, $merged of them dropped beside a cluster"

# sample the rows that can hold cells
# Every fourth row is sampled at steps of four row heights, and each sample keeps its distance to the nearest
# cluster. Rows under a placement blockage or a macro's halo hold no cells and are left out.
set sample_step [expr {4 * $row_height}]
set empty [concat $macro_halos $blocked]
set samples {}
foreach y [lsort -integer [dict keys $segments]] {
    if {(($y - [$core yMin]) / $row_height) % 4} continue
    set sample_y [expr {$y + $row_height / 2}]
    foreach segment [dict get $segments $y] {
        lassign $segment left right
        for {set x [expr {$left + $sample_step / 2}]} {$x < $right} {incr x $sample_step} {
            set inside 0
            foreach box $empty {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $sample_y >= $y0 && $sample_y <= $y1} { set inside 1; break }
            }
            if {!$inside} { lappend samples [list $x $sample_y [nearest_cluster $x $sample_y]] }
        }
    }
}

# add clusters where the grid leaves a row too far from any
# The farthest sample takes a cluster of its own until every sample is within the target.
set target [dbu $spare_reach_target]
set added 0
while {1} {
    set far [lindex [lsort -real -decreasing -index 2 $samples] 0]
    lassign $far x y distance
    if {$distance <= $target} break
    lassign [free_corner $x $y] corner_x corner_y
    if {$corner_x eq ""} { error "spares: no free place near the row at [um $x] [um $y]" }
    add_cluster reach $corner_x $corner_y
    incr added
    lassign [centre [lindex $clusters end 1]] cx cy
    set samples [lmap sample $samples {
        lassign $sample sx sy sd
        list $sx $sy [expr {min($sd, hypot($cx - $sx, $cy - $sy))}]
    }]
    if {$added > 50} { error "spares: more than 50 clusters added for the reach" }
}
set reach [um [lindex [lsort -real -decreasing -index 2 $samples] 0 2]]
puts "spares: $added clusters added for the reach, farthest sample [format %.1f $reach] um from a cluster"

# create the cells of each cluster
# Gates and tie cells are dont_touch, with every input on the cluster's tie-low net and no output net. Flops stay
# free of dont_touch, because it stops the tree builder. Their clock is the ungated root net, so that the tree
# builder balances them with the registers, and the stitch stage puts them on a chain.
set clock_net [[$block findBTerm $clock_pin] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set step [dbu $spare_step]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set kinds {}
foreach cluster $clusters {
    lassign $cluster kind box
    lassign $box x y
    set name ${spare_prefix}_[expr {int(round(double($y) / $step))}]_[expr {int(round(double($x) / $step))}]
    if {[$block findNet ${name}_low] ne "NULL"} { error "spares: two clusters named $name" }
    dict incr kinds $kind
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    foreach member $layout {
        lassign $member master n dx row
        set type [string range $master [string length sg13g2_] end]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${type}_$n]
        set cell_y [expr {$y + $row * $row_height}]
        $inst setOrient [dict get $row_orients $cell_y]
        $inst setLocation [expr {$x + $dx}] $cell_y
        $inst setPlacementStatus FIRM
        if {$master eq $spare_flop} {
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $enable_net
            continue
        }
        if {$master eq $spare_tie_low} {
            [$inst findITerm L_LO] connect $low
        } elseif {$master eq $spare_tie_high} {
            [$inst findITerm L_HI] connect $high
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $low }
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}
puts "spares: clusters by kind $kinds"

# report the share of the core
set spare_area 0.0
set flops 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $spare_flop} { incr flops }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "spares: [llength $clusters] clusters, $flops flops, [format %.0f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $core_area}]]% of the core"

# save
global_connect
check_registers spares
write_db $build/spares.odb
