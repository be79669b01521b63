# Capacitance that the metal fill adds to each net

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/final.def"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$check_dir/fill/capacitance"}]
if {![file exists $design]} { error "fill_capacitance: no routed design $design" }
file mkdir $out

# read the filled layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $design
set block [ord::get_db_block]
set fill_counts {}
foreach fill [$block getFills] {
    dict incr fill_counts [[$fill getTechLayer] getName]
}
if {![dict size $fill_counts]} { error "fill_capacitance: no metal fill in $design" }
dict for {layer count} $fill_counts {
    puts "FIGURE fill_shapes_$layer $count"
}

# read each net's total capacitance in fF from a SPEF file
proc net_totals {spef} {
    set file [open $spef]
    fconfigure $file -buffersize 1048576
    set totals {}
    while {[gets $file line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[string match {\*D_NET *} $line]} {
            dict set totals [lindex $line 1] [expr {[lindex $line 2] * $scale}]
        } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
            set scale [expr {$unit * 1000.0}]
        }
    }
    close $file
    if {![info exists scale] || ![dict size $totals]} { error "fill_capacitance: no C_UNIT in PF or no nets in $spef" }
    return $totals
}

# read the names of the given net numbers
proc net_names {spef ids} {
    set wanted {}
    foreach id $ids {
        dict set wanted $id 1
    }
    set file [open $spef]
    set names {}
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} break
        if {[regexp {^(\*\d+)\s+(\S+)$} $line -> id name] && [dict exists $wanted $id]} { dict set names $id $name }
    }
    close $file
    return $names
}

# extract with the fill grounded and without fill
# The plain extraction gives each net the same total as the timing extraction, and its SPEF can be read here.
ground_fill
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/filled.spef
puts "fill_capacitance: extracted with [tcl::mathop::+ {*}[dict values $fill_counts]] fill shapes as grounded wires"
remove_fill
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/nofill.spef
puts "fill_capacitance: extracted without fill"
set filled [net_totals $out/filled.spef]
set open [net_totals $out/nofill.spef]
if {[dict size $filled] != [dict size $open]} { error "fill_capacitance: [dict size $filled] nets with fill, [dict size $open] without" }

# added capacitance of each net
set added {}
set total_open 0.0
set total_filled 0.0
dict for {id capacitance} $open {
    if {![dict exists $filled $id]} { error "fill_capacitance: net $id is missing from the filled extraction" }
    set with_fill [dict get $filled $id]
    lappend added [list $id [expr {$with_fill - $capacitance}] $capacitance $with_fill]
    set total_open [expr {$total_open + $capacitance}]
    set total_filled [expr {$total_filled + $with_fill}]
}
set added [lsort -real -index 1 $added]
set count [llength $added]
puts "FIGURE nets $count"
puts "FIGURE capacitance_nofill_pf [format %.1f [expr {$total_open / 1000.0}]]"
puts "FIGURE capacitance_fill_pf [format %.1f [expr {$total_filled / 1000.0}]]"
puts "FIGURE capacitance_added_pct [format %.2f [expr {100.0 * ($total_filled - $total_open) / $total_open}]]"

# distribution over the nets
foreach percent {50 90 99 99.9} {
    set rank [expr {max(0, int(ceil($percent / 100.0 * $count)) - 1)}]
    puts "FIGURE added_p${percent}_ff [format %.3f [lindex $added $rank 1]]"
}
puts "FIGURE added_max_ff [format %.3f [lindex $added end 1]]"
puts "FIGURE nets_unchanged [llength [lsearch -all -exact -real -index 1 $added 0.0]]"
foreach limit {5 10 20} {
    set over [llength [lmap net $added { expr {[lindex $net 1] > $limit ? 1 : [continue]} }]]
    puts "FIGURE nets_added_over_${limit}_ff $over"
}

# worst nets
set worst [lreverse [lrange $added end-19 end]]
set names [net_names $out/filled.spef [lmap net $worst { lindex $net 0 }]]
puts [format "fill_capacitance: %-4s %-40s %12s %12s %12s" rank net "no fill fF" "fill fF" "added fF"]
set rank 0
foreach net $worst {
    lassign $net id increase capacitance with_fill
    puts [format "fill_capacitance: %-4d %-40s %12.3f %12.3f %12.3f" [incr rank] [dict get $names $id] $capacitance $with_fill $increase]
}
file delete $out/filled.spef $out/nofill.spef
puts "PASS fill_capacitance: $count nets"
