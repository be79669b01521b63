# cpe_stripe timing view and parasitics of one corner

source flow/settings.tcl
set_thread_count [expr {min($threads, 4)}]
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/views"}]
set corner $::env(HANDOFF_CORNER)

# read views of this corner alone
# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3} { error "handoff: unknown corner $corner" }
lassign [lrange $corners $index [expr {$index + 2}]] name cells srams
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $macro_masters {
    set lib [sram_liberty $master $srams]
    read_liberty $lib
}

# read the routed block
read_db $build/eco.odb
if {[[ord::get_db_block] getName] ne $top} { error "handoff: $build/eco.odb holds [[ord::get_db_block] getName], not $top" }
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# extract the routed wires with the kit's rules
foreach {layer ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "handoff: [ground_fill] fill shapes taken as grounded wires"
extract_parasitics -for_timing -ext_model_file $extraction_rules
set nominal $views/${top}_${corner}_nominal.spef
write_spef $nominal

# scale the wire capacitance to the corner
# The kit's rules hold one model, so the slow and fast corners take sign-off's scaling of the nominal
# extraction: every capacitance 12% up at slow (max RC) and 12% down at fast (min RC) by the SPEF's C_UNIT,
# resistance as extracted.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $views/${top}_$corner.spef
set source [open $nominal]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
        set scaled 1
        break
    }
    puts $target $line
}
if {!$scaled} { error "handoff: no C_UNIT line in $nominal" }
fcopy $source $target
close $source
close $target
file delete $nominal
puts "handoff: $corner parasitics in $spef, capacitance scaled by $capacitance_scale"

# time on the corner's own parasitics
read_spef $spef

# record the mean register arrival for the top's port budgets
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set latency [mean_clock_arrival core_clk]
set channel [open $views/${top}_latency_$corner.tcl w]
puts $channel "dict set stripe_latency $corner [format %.3f $latency]"
close $channel
puts "handoff: $corner mean register arrival [format %.3f $latency] ns"

# write the view
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "handoff: $corner view in $views/${top}_$corner.lib"
