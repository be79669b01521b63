# Netlist damage for the equivalence test

# swap the inputs of one inverted-input NAND of the ingress
# A_N and B are not interchangeable, so the swap changes the gate's function whenever they differ. One input
# comes from an ingress register, so that a few beats after reset show the difference at the ports. A gate deep in
# the datapath, such as the pool's compare, needs a configured pass first, and the check then ends without an answer.
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_nand2b_1"} continue
    set inverted_net [[$inst findITerm A_N] getNet]
    set plain_net [[$inst findITerm B] getNet]
    if {$inverted_net eq "NULL" || $plain_net eq "NULL"} continue
    if {[string match u_ingress.* [$inverted_net getName]] || [string match u_ingress.* [$plain_net getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} { error "equiv_damage: no sg13g2_nand2b_1 on an ingress register in the design" }
set victim [$block findInst [lindex [lsort $names] 0]]
set inverted [$victim findITerm A_N]
set plain [$victim findITerm B]
set inverted_net [$inverted getNet]
set plain_net [$plain getNet]
$inverted disconnect
$plain disconnect
$inverted connect $plain_net
$plain connect $inverted_net
puts "equiv_damage: swapped A_N ([$inverted_net getName]) and B ([$plain_net getName]) of [$victim getName]"
