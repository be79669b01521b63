# cpe_stripe scan stitching

set checkpoint spares
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# collect scan registers with their centres
set scan_masters [dict values $scan_swap]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set clock [[$inst findITerm CLK] getNet]
    set group [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $group]
}
set count [llength $registers]
puts "stitch: $count scan registers in $scan_chains chains"

# cut into vertical stripes of equal count, west to east
set by_x [lsort -integer -index 1 $registers]
set stripes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {($chain * $count) / $scan_chains}]
    set last [expr {(($chain + 1) * $count) / $scan_chains - 1}]
    lappend stripes [lrange $by_x $first $last]
}

# order each stripe north to south in bands, alternating direction
set band [expr {int(40.0 * $dbu)}]
proc serpentine {stripe band} {
    set keyed {}
    foreach register $stripe {
        lassign $register inst x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $register]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# order a stripe by clock group, each group in serpentine
# A scan hop between two clock gates' branches has uncommon clock paths on both sides and costs hold, so each
# group is stitched whole before the next. Groups follow each other in the serpentine order of their first register.
proc group_order {stripe band} {
    set groups {}
    foreach register [serpentine $stripe $band] {
        dict lappend groups [lindex $register 4] $register
    }
    concat {*}[dict values $groups]
}

# net driven by an output pin, made if it has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# stitch each chain from its scan_in to its scan_out
set lengths {}
set spare_counts {}
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [group_order [lindex $stripes $chain] $band]

    # keep a synchronizer register off the end of the chain
    set tail [expr {[llength $order] - 1}]
    for {set index $tail} {$index >= 0} {incr index -1} {
        if {![string match $sync_pattern [lindex $order $index 3]]} break
    }
    if {$index < 0} { error "stitch: chain $chain holds only synchronizer registers" }
    if {$index != $tail} {
        set moved [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $moved]
        puts "stitch: chain $chain ends on [lindex $moved 3] instead of a synchronizer register"
    }

    # connect scan_in to the first register
    set in_term [$block findBTerm [format $scan_in_pattern $chain]]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_term getName]]
        $in_term connect $net
    }
    set previous ""
    foreach register $order {
        set inst [lindex $register 0]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        if {$previous ne "" && [lindex $register 4] ne $previous} { incr crossings }
        set previous [lindex $register 4]
    }

    # move scan_out from its placeholder driver to the last register
    set out_term [$block findBTerm [format $scan_out_pattern $chain]]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        set loads 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $out_term connect $net
    lappend lengths [llength $order]
    lappend spare_counts [llength [lsearch -all -glob [lmap register $order { lindex $register 3 }] ${spare_prefix}_*]]
}

# report and save
puts "stitch: chain lengths $lengths"
puts "stitch: spare flops by chain $spare_counts"
puts "stitch: $crossings hops between clock groups"
check_registers stitch
write_db $build/stitch.odb
