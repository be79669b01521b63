# Spare cell check of the routed block

source flow/settings.tcl
source [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "scripts/checks/targets.tcl"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.def"}]
if {![file exists $design]} { error "no routed design $design" }
set failures 0
set listed 0

# print a failure in full for the first few, and count the rest
proc result {ok text} {
    global failures listed
    if {$ok} return
    incr failures
    if {[incr listed] <= 40} { puts "FAIL $text" }
}

# read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
puts "spares: read $design"

# group the spare cells by cluster
set pattern "^${spare_prefix}_(\\d+)_(\\d+)_(.+)_(\\d+)\$"
set clusters {}
set cluster_of {}
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> row column type number]} continue
    set master [[$inst getMaster] getName]
    result [expr {$master eq "sg13g2_$type"}] "[$inst getName] is a $master, not sg13g2_$type"
    dict lappend clusters ${spare_prefix}_${row}_$column $inst
    dict set cluster_of $inst ${spare_prefix}_${row}_$column
}
puts "spares: [dict size $clusters] clusters, [dict size $cluster_of] cells"
if {![dict size $clusters]} {
    puts "FAIL spares: no spare cell named ${spare_prefix}_<row>_<col>_<type>_<n>"
    exit 1
}

# check each cluster against the mix
# Every master of the mix is present in its count, and every cell stands near the cluster's centre.
set by_type {}
set cluster_centres {}
foreach {cluster cells} $clusters {
    set counts {}
    set x 0.0
    set y 0.0
    foreach inst $cells {
        dict incr counts [[$inst getMaster] getName]
        dict incr by_type [[$inst getMaster] getName]
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set x [expr {$x / [llength $cells]}]
    set y [expr {$y / [llength $cells]}]
    dict set cluster_centres $cluster [list $x $y]
    foreach {master count} $spare_mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        result [expr {$found == $count}] "$cluster holds $found $master, the mix has $count"
    }
    foreach master [dict keys $counts] {
        result [dict exists $spare_mix $master] "$cluster holds [dict get $counts $master] $master, which the mix has not"
    }
    foreach inst $cells {
        lassign [centre $inst] cx cy
        set spread [um [expr {hypot($cx - $x, $cy - $y)}]]
        result [expr {$spread <= $max_spare_spread_um}] "[$inst getName] stands [format %.1f $spread] um from its cluster's centre"
    }
}

# find a cluster's tie cell of one master
proc tie_net {cluster master pin} {
    foreach inst [dict get $::clusters $cluster] {
        if {[[$inst getMaster] getName] eq $master} { return [[$inst findITerm $pin] getNet] }
    }
    return NULL
}

# follow a net back through buffers, delay cells and inverters to the port that drives it
# Returns the port, the cells passed and the inversions among them. Hold repair pads scan_en, and can size its
# port buffer into a delay cell, which passes the enable as a buffer does.
proc source_port {net} {
    set cells 0
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $cells $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[[$driver getInst] getMaster] getName] -> kind]} break
        incr cells
        if {$kind eq "inv"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list "" $cells $inversions]
}

# trace the scan chains from their inputs through buffers and inverters
set scan_masters [dict values $scan_swap]
proc next_flop {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend front [$out getNet] }
                }
            }
        }
    }
    return NULL
}
set chain_of {}
set lengths {}
set spare_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_term [$block findBTerm [format $scan_in_pattern $chain]]
    set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
    set length 0
    set spare_flops 0
    while {1} {
        set flop [next_flop $net]
        if {$flop eq "NULL" || [dict exists $chain_of $flop]} break
        dict set chain_of $flop $chain
        incr length
        if {[dict exists $cluster_of $flop]} { incr spare_flops }
        set net [[$flop findITerm Q] getNet]
    }
    lappend lengths $length
    lappend spare_lengths $spare_flops
}
puts "spares: chains of $lengths flops, of which $spare_lengths spare"

# check the connections of every spare cell
set clock_net [[$block findBTerm $clock_pin] getNet]
foreach {inst cluster} $cluster_of {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set low [tie_net $cluster $spare_tie_low L_LO]
    set high [tie_net $cluster $spare_tie_high L_HI]

    # check that tie cells drive only their own cluster's inputs
    if {$master eq $spare_tie_low || $master eq $spare_tie_high} {
        set net [expr {$master eq $spare_tie_low ? $low : $high}]
        result [expr {$net ne "NULL"}] "$name drives no net"
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            result [expr {$load eq $inst || ([dict exists $cluster_of $load] && [dict get $cluster_of $load] eq $cluster)}] \
                "$name drives [$load getName], which is no cell of $cluster"
        }
        result [expr {![llength [$net getBTerms]]}] "$name drives a port"
        continue
    }

    # check flops: data low, reset high, clock on the tree, enable on scan_en, and on a chain
    if {$master eq $spare_flop} {
        result [expr {$low ne "NULL" && [[$inst findITerm D] getNet] eq $low}] "$name D is not tied low by its cluster's $spare_tie_low"
        result [expr {$high ne "NULL" && [[$inst findITerm RESET_B] getNet] eq $high}] "$name RESET_B is not tied high by its cluster's $spare_tie_high"
        lassign [source_port [[$inst findITerm CLK] getNet]] port cells inversions
        result [expr {$port eq $clock_pin && $cells > 0 && $inversions % 2 == 0}] \
            "$name CLK reaches [expr {$port eq {} ? {no port} : $port}] through $cells cells and $inversions inversions, not the tree of $clock_pin"
        lassign [source_port [[$inst findITerm SCE] getNet]] port cells inversions
        result [expr {$port eq $scan_enable_port && $inversions % 2 == 0}] \
            "$name SCE reaches [expr {$port eq {} ? {no port} : $port}] through $inversions inversions, not $scan_enable_port"
        result [dict exists $chain_of $inst] "$name is on no scan chain"
        continue
    }

    # check gates: every input on the tie-low net, outputs open
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            result [expr {$low ne "NULL" && $net eq $low}] "$name input $pin is not tied low by its cluster's $spare_tie_low"
        } else {
            result [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}] "$name output $pin is not open"
        }
    }
}

# count by type and the share of the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set spare_area 0.0
foreach inst [dict keys $cluster_of] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach {master count} $spare_mix {
    set found [expr {[dict exists $by_type $master] ? [dict get $by_type $master] : 0}]
    puts "spares: [format %-18s $master] [format %5d $found]"
}
puts "FIGURE spare_clusters [dict size $clusters]"
puts "FIGURE spare_cells [dict size $cluster_of]"
puts "FIGURE spare_area_um2 [format %.0f $spare_area]"
puts "FIGURE spare_core_share_pct [format %.3f [expr {100.0 * $spare_area / $core_area}]]"

# find the placed cell farthest from its nearest cluster
# Clusters are binned on a grid of the distance limit, and each cell looks in the bins around its own, out to
# twice the limit. A cell with no cluster within twice the limit counts as that far.
set bin [expr {$max_spare_distance_um * $dbu}]
set bins {}
dict for {cluster place} $cluster_centres {
    lassign $place x y
    dict lappend bins [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $place
}
set farthest 0.0
set farthest_cell ""
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] in $fill_cells} continue
    if {[dict exists $cluster_of $inst] || ![$inst isPlaced]} continue
    incr cells
    lassign [centre $inst] x y
    set column [expr {int(floor($x / $bin))}]
    set row [expr {int(floor($y / $bin))}]
    set nearest [expr {2.0 * $bin}]
    for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach place [dict get $bins $key] {
                set nearest [expr {min($nearest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
            }
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [list [$inst getName] [format %.1f [um $x]] [format %.1f [um $y]]]
    }
}
set distance [um $farthest]
puts "FIGURE spare_distance_um [format %.1f $distance]"
puts "spares: $cells placed cells, the farthest [lindex $farthest_cell 0] at [lrange $farthest_cell 1 2] um"
result [expr {$distance <= $max_spare_distance_um}] "a placed cell stands [format %.1f $distance] um from the nearest cluster, over $max_spare_distance_um um"

# verdict
if {$failures} {
    puts "FAIL spares: $failures checks failed"
    exit 1
}
set text "spares: [dict size $clusters] complete clusters, [format %.2f [expr {100.0 * $spare_area / $core_area}]]% of the core, every cell within [format %.1f $distance] um of one"
puts "PASS $text"
