# Clock insertion delay and skew check

source scripts/checks/load_routed.tcl
set block [ord::get_db_block]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc ns {value} { format %.3f $value }

# collect the clock pins: registers, clock gates and SRAMs
set sinks {}
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set names {A_CLK B_CLK}
        set kind sram
    } elseif {[string match *lgcp* $master]} {
        set names CLK
        set kind gate
    } elseif {[[$inst getMaster] isSequential]} {
        set names CLK
        set kind register
    } else {
        continue
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        if {[$iterm getNet] eq "NULL"} {
            result 0 "[$inst getName]/$name is not connected"
            continue
        }
        set pin [sta::find_pin "[$inst getName]/$name"]
        lappend sinks $pin
        dict lappend kinds $kind $pin
    }
}
puts "clock_tree: [llength $sinks] clock pins ([join [lmap {kind pins} $kinds { list [llength $pins] ${kind}s }] {, }])"

# port registers by edge
# Each halo or credit input ends on the register next to its pin, and each output starts at one. Buffers between
# the pin and its register are followed.
proc is_buffer {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc port_register {bterm} {
    set front [list [$bterm getNet]]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set input [$iterm isInputSignal]
            if {[$bterm getIoType] eq "INPUT" ? !$input : $input} continue
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { return $inst }
            if {![is_buffer $inst]} continue
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] != $input && [$other getSigType] eq "SIGNAL"} { lappend front [$other getNet] }
            }
        }
    }
    return ""
}
proc port_registers {patterns} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set inst [port_register $bterm]
        if {$inst eq ""} {
            result 0 "$name reaches no register"
            continue
        }
        lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
    return $pins
}
set west [port_registers {west_*}]
set east [port_registers {east_*}]
puts "clock_tree: [llength $west] west and [llength $east] east port registers"
set pairs [llength $halo_pin_pairs]
result [expr {[llength $west] == $pairs && [llength $east] == $pairs}] "one register for each of the $pairs halo and credit pins at each edge"

# arrival of the rising edge at each pin
proc arrivals {pins property} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin $property]
        if {$time eq "" || abs($time) > 1e6} {
            result 0 "[get_full_name $pin] has no clock arrival"
            continue
        }
        lappend times $time
    }
    return $times
}
proc spread {times} { expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]} }
proc mean {times} { expr {[tcl::mathop::+ {*}$times] / double([llength $times])} }

# insertion delay with the late derate of the constraints
report_worst_slack -max
set late [arrivals $sinks arrival_max_rise]
set insertion [tcl::mathfunc::max {*}$late]
result [expr {$insertion <= $max_insertion_ns}] "corner $corner insertion delay [ns $insertion] ns with late derate, limit $max_insertion_ns"

# skew and port spread on the tree as built
# The derates are taken off first, so that skew is the spread of one set of arrivals and not the early and late margin.
unset_timing_derate
set times [arrivals $sinks arrival_max_rise]
puts "clock_tree: spread over every sink, clock gates included, [ns [spread $times]] ns"
set leaf_times {}
dict for {kind pins} $kinds {
    set kind_times [arrivals $pins arrival_max_rise]
    puts "clock_tree: ${kind}s [ns [tcl::mathfunc::min {*}$kind_times]] to [ns [tcl::mathfunc::max {*}$kind_times]] ns, mean [ns [mean $kind_times]]"
    if {$kind ne "gate"} { lappend leaf_times {*}$kind_times }
    if {$kind eq "register"} { set register_times $kind_times }
}

# Skew counts the registers and SRAMs, which exchange data. A clock gate's own clock pin leads its registers by its
# stage of the tree, and the gating check times its enable.
set skew [spread $leaf_times]
set earliest [tcl::mathfunc::min {*}$leaf_times]
set latest [tcl::mathfunc::max {*}$leaf_times]
result [expr {$skew <= $max_skew_ns}] "corner $corner skew [ns $skew] ns over registers and SRAMs (arrivals [ns $earliest] to [ns $latest]), limit $max_skew_ns"
# lead of each clock gate over its own registers
proc gated_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend pins {*}[gated_registers [[$inst findITerm X] getNet]]
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [sta::find_pin "[$inst getName]/CLK"]
        }
    }
    return $pins
}
set leads {}
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set pins [gated_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} {
        result 0 "clock gate [$inst getName] drives no register"
        continue
    }
    set gate_time [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    lappend leads [list [expr {[mean [arrivals $pins arrival_max_rise]] - $gate_time}] [$inst getName] [llength $pins]]
}
set groups {}
foreach lead $leads {
    lassign $lead value name
    dict lappend groups [regsub -all {\\?\[[0-9]+\\?\]} $name {}] $value
}
dict for {group values} $groups {
    puts "clock_tree: [llength $values] gates $group lead their registers by [ns [tcl::mathfunc::min {*}$values]] to [ns [tcl::mathfunc::max {*}$values]] ns"
}
if {[llength $leads]} {
    set leads [lsort -real -index 0 $leads]
    lassign [lindex $leads 0] least least_name
    lassign [lindex $leads end] most most_name
    puts "clock_tree: [llength $leads] clock gates lead their registers by [ns $least] ns ($least_name) to [ns $most] ns ($most_name)"
    puts "FIGURE gate_lead_min_${corner}_ns [ns $least]"
    puts "FIGURE gate_lead_max_${corner}_ns [ns $most]"
}

set west_times [arrivals $west arrival_max_rise]
set east_times [arrivals $east arrival_max_rise]
set west_late [expr {[tcl::mathfunc::max {*}$west_times] - [tcl::mathfunc::min {*}$east_times]}]
set east_late [expr {[tcl::mathfunc::max {*}$east_times] - [tcl::mathfunc::min {*}$west_times]}]
set port_spread [expr {max($west_late, $east_late)}]
puts "clock_tree: west port registers [ns [tcl::mathfunc::min {*}$west_times]] to [ns [tcl::mathfunc::max {*}$west_times]] ns, mean [ns [mean $west_times]]"
puts "clock_tree: east port registers [ns [tcl::mathfunc::min {*}$east_times]] to [ns [tcl::mathfunc::max {*}$east_times]] ns, mean [ns [mean $east_times]]"
result [expr {$port_spread <= $max_port_spread_ns}] "corner $corner west and east port registers within [ns $port_spread] ns of each other, limit $max_port_spread_ns"

# verdict
puts "FIGURE clock_insertion_${corner}_ns [ns $insertion]"
puts "FIGURE clock_skew_${corner}_ns [ns $skew]"
puts "FIGURE port_spread_${corner}_ns [ns $port_spread]"
puts "FIGURE port_offset_${corner}_ns [ns [expr {[mean [concat $west_times $east_times]] - [mean $register_times]}]]"
if {$failures} {
    puts "FAIL clock_tree: corner $corner, $failures checks failed"
    exit 1
}
puts "PASS clock_tree: corner $corner"
