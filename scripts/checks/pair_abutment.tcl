# Abutted pair check

source flow/pair_settings.tcl
set design [expr {[info exists ::env(CHECK_PAIR_DEF)] ? $::env(CHECK_PAIR_DEF) : "$build/final.def"}]
set block_lef [expr {[info exists ::env(CHECK_BLOCK_LEF)] ? $::env(CHECK_BLOCK_LEF) : $block_lef}]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}

# read the pair with the block's view
foreach file [list $design $block_lef] {
    if {![file exists $file]} {
        puts "FAIL pair_abutment: no $file"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "pair_abutment: read $design with $block_lef"

# apply a damage script for the bad-input test
if {[info exists ::env(CHECK_DAMAGE)]} {
    puts "pair_abutment: damaging the pair with $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

# the two copies side by side, west then east
lassign [lmap name $copies { $block findInst $name }] west east
if {$west eq "NULL" || $east eq "NULL"} {
    puts "FAIL pair_abutment: copies $copies not both in $design"
    exit 1
}
set west_box [$west getBBox]
set east_box [$east getBBox]
result [expr {[[$west getMaster] getName] eq $block_master && [[$east getMaster] getName] eq $block_master}] "both copies are $block_master"
result [expr {[$west getOrient] eq [$east getOrient]}] "copies in one orientation ([$west getOrient], [$east getOrient])"
result [expr {[$west_box xMax] == [$east_box xMin] && [$west_box yMin] == [$east_box yMin] && [$west_box yMax] == [$east_box yMax]}] \
    "east edge of [$west getName] at x [expr {[$west_box xMax] / $dbu}] on the west edge of [$east getName] at x [expr {[$east_box xMin] / $dbu}], bottoms at y [expr {[$west_box yMin] / $dbu}] and [expr {[$east_box yMin] / $dbu}]"

# each east pin of the west copy on its partner's west pin, joined by a net with no wire beyond the two pins
proc pin_shape {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { return {} }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set shape [odb::Rect]
            $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            [$inst getTransform] apply $shape
            return [list $iterm [[$box getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return {}
}
set joined 0
foreach pair $halo_pin_pairs {
    lassign $pair west_name east_name
    set driver [pin_shape $west $east_name]
    set receiver [pin_shape $east $west_name]
    if {$driver eq "" || $receiver eq ""} {
        result 0 "[$west getName]/$east_name or [$east getName]/$west_name has no pin"
        continue
    }
    lassign $driver driver_term driver_layer dx0 dy0 dx1 dy1
    lassign $receiver receiver_term receiver_layer rx0 ry0 rx1 ry1
    set touching [expr {$driver_layer eq $receiver_layer && $dy0 == $ry0 && $dy1 == $ry1 && $dx1 >= $rx0 && $rx1 >= $dx0}]
    set net [$driver_term getNet]
    set shared [expr {$net ne "NULL" && $net eq [$receiver_term getNet] && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]}]
    # A wire that lies wholly inside the two pin shapes adds no metal; extraction needs it to annotate the net.
    set unrouted [expr {$net ne "NULL" && ![llength [$net getSWires]]}]
    if {$unrouted && [$net getWire] ne "NULL"} {
        set wire_box [[$net getWire] getBBox]
        set unrouted [expr {[$wire_box xMin] >= min($dx0, $rx0) && [$wire_box xMax] <= max($dx1, $rx1) && \
            [$wire_box yMin] >= $dy0 && [$wire_box yMax] <= $dy1}]
    }
    if {$touching && $shared && $unrouted} {
        incr joined
    } else {
        result 0 "$east_name on $west_name: $driver_layer ([expr {$dx0 / $dbu}] [expr {$dy0 / $dbu}] [expr {$dx1 / $dbu}] [expr {$dy1 / $dbu}]) against $receiver_layer ([expr {$rx0 / $dbu}] [expr {$ry0 / $dbu}] [expr {$rx1 / $dbu}] [expr {$ry1 / $dbu}]), [expr {$shared ? "one net" : "not one net of the two pins alone"}], [expr {$unrouted ? "no wire beyond the pins" : "routed"}]"
    }
}
result [expr {$joined == [llength $halo_pin_pairs]}] "$joined of [llength $halo_pin_pairs] halo pins meet their partners without routing"

# verdict
if {$failures} {
    puts "FAIL pair_abutment: $failures checks failed"
    exit 1
}
puts "PASS pair_abutment: the copies abut and every halo pin meets its partner"
