# Netlist damage for the equivalence test

# swap two inputs of the gate that computes the next value of the ingress register behind port s_axis_tready
# The register is found from the port through the buffers and inverters of the port's driver, and the gate is the
# one that drives the register's D pin. The two inputs swapped are not interchangeable, so the gate's function
# changes whenever they differ. s_axis_tready follows the ingress skid buffer from the first beats after reset, so
# the comparison meets the difference at a port within a few cycles and needs no configured pass.

# the cell that drives a net, or an error
proc damage_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "equiv_damage: net [$net getName] has no driving cell"
}

# input pin pairs that change a gate's function when swapped, by the kit's pin names
set swap_pairs {{A_N B} {A1 B1} {A1 B}}

# from the port back through buffers, inverters and delay cells to the register
set port [$block findBTerm s_axis_tready]
if {$port eq "NULL"} { error "equiv_damage: no port s_axis_tready" }
set net [$port getNet]
set register ""
for {set step 0} {$step < 8} {incr step} {
    set inst [damage_driver $net]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} { set register $inst; break }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        error "equiv_damage: port s_axis_tready reaches $master [$inst getName] before a register"
    }
    set net [[$inst findITerm A] getNet]
}
if {$register eq ""} { error "equiv_damage: no register within 8 cells of port s_axis_tready" }

# the gate on the register's D pin and the first pair of its inputs that are not interchangeable
set victim [damage_driver [[$register findITerm D] getNet]]
set victim_master [[$victim getMaster] getName]
set pair {}
foreach candidate $swap_pairs {
    lassign $candidate first second
    if {[$victim findITerm $first] ne "NULL" && [$victim findITerm $second] ne "NULL"} { set pair $candidate; break }
}
if {![llength $pair]} {
    error "equiv_damage: $victim_master [$victim getName] on the D pin of [$register getName] has no pin pair to swap"
}
lassign $pair first second
set first_term [$victim findITerm $first]
set second_term [$victim findITerm $second]
set first_net [$first_term getNet]
set second_net [$second_term getNet]
if {$first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net} {
    error "equiv_damage: pins $first and $second of [$victim getName] are not on two different nets"
}
$first_term disconnect
$second_term disconnect
$first_term connect $second_net
$second_term connect $first_net
puts "equiv_damage: swapped $first ([$first_net getName]) and $second ([$second_net getName]) of $victim_master\
    [$victim getName], which drives D of [$register getName]"
