# Metal fill in the router's extraction

source flow/settings.tcl
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$check_dir/fill_extraction"}]
set place [expr {[info exists ::env(CHECK_FILL_PLACE)] ? $::env(CHECK_FILL_PLACE) : "beside"}]
if {$place ni {beside far}} { error "fill_extraction: CHECK_FILL_PLACE must be beside or far, not $place" }
file mkdir $out
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc ff {value} { format %.4f $value }

# shapes of the case in um
# Each victim is a 50 um Metal3 wire. Its neighbour is a 5 um square, the largest shape of the fill rules, at the
# rules' 0.42 um from the wire on Metal3 (side) or right over it on Metal4 (over). The two groups stand 20 um
# apart, beyond the reach of the extraction. A far fill lies 17 um past the wire's end.
set groups {
    side {Metal3 10.0 Metal3 {27.5 10.52 32.5 15.52}}
    over {Metal3 30.0 Metal4 {27.5 27.5 32.5 32.5}}
}
set far_shift 45.0

# write the case as DEF
set dbu 1000
proc dbu {value} { expr {round($value * $::dbu)} }
set pins {}
set nets {}
foreach {group shapes} $groups {
    lassign $shapes wire_layer wire_y square_layer square
    lassign $square x0 y0 x1 y1
    set center_x [expr {($x0 + $x1) / 2.0}]
    set center_y [expr {($y0 + $y1) / 2.0}]
    lappend pins "- ${group}_in + NET victim_$group + DIRECTION INPUT + USE SIGNAL\
        + LAYER $wire_layer ( -100 -100 ) ( 100 100 ) + FIXED ( [dbu 5.0] [dbu $wire_y] ) N ;"
    lappend pins "- ${group}_out + NET victim_$group + DIRECTION OUTPUT + USE SIGNAL\
        + LAYER $wire_layer ( -100 -100 ) ( 100 100 ) + FIXED ( [dbu 55.0] [dbu $wire_y] ) N ;"
    lappend pins "- ${group}_wire + NET wire_$group + DIRECTION INPUT + USE SIGNAL\
        + LAYER $square_layer ( -100 -100 ) ( 100 100 ) + FIXED ( [dbu $center_x] [dbu $center_y] ) N ;"
    lappend nets "- victim_$group ( PIN ${group}_in ) ( PIN ${group}_out ) + USE SIGNAL\
        + ROUTED $wire_layer ( [dbu 5.0] [dbu $wire_y] ) ( [dbu 55.0] [dbu $wire_y] ) ;"
    set half [dbu [expr {($x1 - $x0) / 2.0}]]
    lappend nets "- wire_$group ( PIN ${group}_wire ) + USE SIGNAL\
        + ROUTED $square_layer ( [dbu $center_x] [dbu $center_y] ) RECT ( -$half -$half $half $half ) ;"
}
set def $out/case.def
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN fill_case ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $file "DIEAREA ( 0 0 ) ( [dbu 90.0] [dbu 40.0] ) ;"
puts $file "PINS [llength $pins] ;\n    [join $pins "\n    "]\nEND PINS"
puts $file "NETS [llength $nets] ;\n    [join $nets "\n    "]\nEND NETS"
puts $file "END DESIGN"
close $file
puts "fill_extraction: case written to $def, fill $place"

# read the case on the kit's technology LEF
read_lef $tech_lef
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# extract and read back each net's capacitance and couplings in fF
proc extract {name args} {
    extract_parasitics {*}$args -ext_model_file $::extraction_rules
    set spef $::out/$name.spef
    write_spef $spef
    set file [open $spef]
    set ids {}
    set nets {}
    set net ""
    set section ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} {
            set scale [expr {$unit * 1000.0}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> id net_name]} {
            dict set ids $id $net_name
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
            set net [dict get $ids $id]
            dict set nets $net total [expr {$total * $scale}]
            dict set nets $net coupling 0.0
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
            if {$section eq "END"} { set net "" }
        } elseif {$net ne "" && $section eq "CAP" && [llength $line] == 4} {
            dict set nets $net coupling [expr {[dict get $nets $net coupling] + [lindex $line 3] * $scale}]
        }
    }
    close $file
    if {![info exists scale]} { error "fill_extraction: no C_UNIT in PF in $spef" }
    foreach group [dict keys $::groups] {
        if {![dict exists $nets victim_$group]} { error "fill_extraction: victim_$group missing from $spef" }
    }
    return $nets
}
proc total {nets group} { dict get $nets victim_$group total }

# extract beside the signal wires
set wired [extract wired]

# extract each victim alone
foreach group [dict keys $groups] {
    odb::dbNet_destroy [$block findNet wire_$group]
}
set alone [extract alone]

# extract beside fill squares in the place of the wires, or far off
foreach {group shapes} $groups {
    lassign $shapes wire_layer wire_y square_layer square
    lassign $square x0 y0 x1 y1
    if {$place eq "far"} {
        set x0 [expr {$x0 + $far_shift}]
        set x1 [expr {$x1 + $far_shift}]
    }
    odb::dbFill_create $block 0 0 [$tech findLayer $square_layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
puts "fill_extraction: [llength [$block getFills]] fill shapes inserted"
set filled [extract filled]
set timed [extract timed -for_timing]

# the net beside the fill gains capacitance, in the plain and the timing extraction
set alone_side [total $alone side]
foreach {name nets} [list plain $filled timing $timed] {
    set gain [expr {[total $nets side] - $alone_side}]
    result [expr {$gain >= 0.01}] "victim beside fill gains [ff $gain] fF over [ff $alone_side] fF alone in the $name extraction, at least 0.0100"
}

# compare fill with a signal wire of the same shape and place
# Held at ground, the square would add what the wire adds to the victim, as the timer counts coupling as ground.
# Floating, it would add less: the wire's coupling in series with the square's own capacitance to ground, less the
# ground capacitance that the square shields.
foreach group [dict keys $groups] {
    set fill_gain [expr {[total $filled $group] - [total $alone $group]}]
    set wire_gain [expr {[total $wired $group] - [total $alone $group]}]
    set coupling [dict get $wired victim_$group coupling]
    set wire_ground [expr {[dict get $wired wire_$group total] - [dict get $wired wire_$group coupling]}]
    puts "fill_extraction: $group, victim alone [ff [total $alone $group]] fF, with the wire [ff [total $wired $group]]\
        (coupling [ff $coupling]), with fill [ff [total $filled $group]]"
    puts "FIGURE fill_${group}_gain_ff [ff $fill_gain]"
    puts "FIGURE wire_${group}_gain_ff [ff $wire_gain]"
    puts "FIGURE wire_${group}_coupling_ff [ff $coupling]"
    if {$place eq "far" || $wire_gain <= 0} continue
    if {$fill_gain <= 0} {
        puts "fill_extraction: $group, the fill adds nothing where the wire adds [ff $wire_gain] fF"
    } elseif {$coupling > 0} {
        set floating [expr {$wire_gain - $coupling + $coupling * $wire_ground / ($coupling + $wire_ground)}]
        puts "FIGURE floating_${group}_estimate_ff [ff $floating]"
        puts "fill_extraction: $group, the fill adds [format %.0f [expr {100 * $fill_gain / $wire_gain}]]% of the\
            grounded figure and [format %.0f [expr {100 * $fill_gain / $floating}]]% of the floating estimate"
    }
}

# the project's model: the fill as grounded wires adds what a grounded wire of the same shape adds
ground_fill
set grounded [extract grounded]
foreach group [dict keys $groups] {
    set wire_gain [expr {[total $wired $group] - [total $alone $group]}]
    set model_gain [expr {[total $grounded $group] - [total $alone $group]}]
    puts "FIGURE grounded_${group}_gain_ff [ff $model_gain]"
    result [expr {$wire_gain > 0 && abs($model_gain - $wire_gain) <= 0.02 * $wire_gain}] \
        "$group, victim beside the fill taken as grounded wires gains [ff $model_gain] fF, the wire's [ff $wire_gain] fF within 2%"
}

# verdict
if {$failures} {
    puts "FAIL fill_extraction: $failures checks failed"
    exit 1
}
puts "PASS fill_extraction"
