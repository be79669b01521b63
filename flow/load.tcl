# Load a stage checkpoint

source flow/settings.tcl
set_thread_count $threads

# read layout views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# read timing views
# Placement times the slow corner alone. From the clock tree on, a stage sets all_corners, so that hold is
# repaired at the slow and fast corners together and the tree is reported at all three.
set timing_corners [expr {[info exists all_corners] && $all_corners ? $corners : [lrange $corners 0 2]}]
set corner_names [lmap {name cells srams} $timing_corners { set name }]
if {[llength $corner_names] > 1} { define_corners {*}$corner_names }
foreach {name cells srams} $timing_corners {
    set corner [expr {[llength $corner_names] > 1 ? [list -corner $name] : {}}]
    read_liberty {*}$corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $macro_masters {
        set lib [sram_liberty $master $srams]
        read_liberty {*}$corner $lib
    }
}

# read the functional constraints for the flow
# scan_en is left free, so that repairs also see the shift paths and pad their hold. Its own setup is left out,
# because the tester switches it only between shift and capture, and sign-off holds it constant in each mode.
proc read_constraints {} {
    read_sdc $::sdc
    set_max_transition $::data_slew_target [current_design]
    unset_case_analysis [get_ports $::scan_enable_port]
    set_false_path -setup -from [get_ports $::scan_enable_port]
}

# read design
if {$checkpoint eq "netlist"} {
    read_verilog $netlist
    link_design $top
} else {
    read_db $build/$checkpoint.odb
}
read_constraints
source $rc_file
set_dont_use $dont_use

# set via resistances for estimates and extraction
foreach {layer ohms} $via_resistances {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# supply connections for every cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# count registers, clock gates and SRAMs aside
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}
}
proc is_spare {inst} { string match ${::spare_prefix}_* [$inst getName] }
proc register_count {{spares 0}} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst] && [is_spare $inst] == $spares} { incr count }
    }
    return $count
}

# stop a stage that lost registers since synthesis
# Spare flops are counted apart, since synthesis never saw them.
proc check_registers {stage} {
    set expected [[odb::dbIntProperty_find [ord::get_db_block] synth_registers] getValue]
    set count [register_count]
    puts "$stage: $count registers, $expected from synthesis, [register_count 1] spare flops"
    if {$count != $expected} { error "$stage: [expr {$expected - $count}] registers lost since synthesis" }
}

# find the register behind a halo or credit pin
# Buffers between the pin and its register are followed, forward from an input and back from an output.
proc port_register {bterm} {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list [$bterm getNet]]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] != $input} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} { return $inst }
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] != $input && [$other getSigType] eq "SIGNAL"} { lappend front [$other getNet] }
            }
        }
    }
    error "no register behind [$bterm getName]"
}

# list the halo port registers of one edge with their pins
proc halo_port_registers {side} {
    set found {}
    foreach pair $::halo_pin_pairs {
        set bterm [[ord::get_db_block] findBTerm [lindex $pair [expr {$side eq "west" ? 0 : 1}]]]
        lappend found [port_register $bterm] $bterm
    }
    return $found
}
