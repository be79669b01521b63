# Port slacks of the flat layout or of a timing view

set view [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : "flat"}]
set output $::env(CHECK_OUTPUT)
set ::env(CHECK_SDC) scripts/checks/ports_plain.sdc

if {$view eq "flat"} {
    # the routed design with extracted wires
    source scripts/checks/load_routed.tcl
    unset_timing_derate

    # time on the corner's parasitics that the view was written from
    if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} { error "no parasitics of the corner to time on" }
    read_spef $::env(CHECK_SPEF)
    puts "port_timing: flat layout on $::env(CHECK_SPEF)"
} else {
    # the view inside a wrapper with the ports of the flat layout
    source flow/settings.tcl
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
    set index [lsearch -exact $corners $corner]
    if {$index < 0 || $index % 3} { error "unknown corner $corner" }
    set cells [lindex $corners [expr {$index + 1}]]
    if {![file exists $view]} { error "no timing view $view" }
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $view

    # write the wrapper from the port list of the flat run
    set ports $::env(CHECK_PORTS)
    set buses {}
    set channel [open $ports]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name direction
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
            set bit ""
        }
        dict set buses $base direction $direction
        if {$bit ne ""} { dict lappend buses $base bits $bit }
    }
    close $channel
    set wrapper [file rootname $output]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_view ([join [dict keys $buses] {, }]);"
    dict for {base entry} $buses {
        set range [expr {[dict exists $entry bits] ? "\[[tcl::mathfunc::max {*}[dict get $entry bits]]:0\] " : ""}]
        puts $channel "  [dict get $entry direction] $range$base;"
    }
    puts $channel "  $top u_view ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_view
    read_sdc $::env(CHECK_SDC)
    # The view carries its clock tree as arcs that count only under a propagated clock.
    set_propagated_clock [all_clocks]
    puts "port_timing: view $view at corner $corner in $wrapper"
}

# write the setup and hold slack of every port
set channel [open $output w]
puts $channel "port\tdirection\tsetup_ns\thold_ns"
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [expr {[get_property $object direction] eq "input" ? "input" : "output"}]
    if {$port eq "core_clk"} {
        puts $channel "$port\t$direction\t\t"
        continue
    }
    puts $channel "$port\t$direction\t[get_property $object slack_max]\t[get_property $object slack_min]"
    incr count
}
close $channel
puts "port_timing: $count ports of the $view timing in $output"
