# Netlist of a flow checkpoint

set checkpoint [expr {[info exists ::env(NETLIST_CHECKPOINT)] ? $::env(NETLIST_CHECKPOINT) : "place_detail"}]
source flow/settings.tcl

# read libraries and checkpoint
read_liberty $slow_lib
foreach master $macro_masters {
    set lib [sram_liberty $master slow_1p08V_125C]
    read_liberty $lib
}
read_db $build/$checkpoint.odb
set block [ord::get_db_block]
set out $::env(NETLIST_DIR)
file mkdir $out

# apply a damage script, for the test that the comparison fails
if {[info exists ::env(NETLIST_DAMAGE)] && $::env(NETLIST_DAMAGE) ne ""} {
    source $::env(NETLIST_DAMAGE)
}

# write the netlist as placed
write_verilog $out/$checkpoint.v
puts "write_netlist: $out/$checkpoint.v from $build/$checkpoint.odb"

# write a copy without the scan outputs
# The RTL ties scan_out to zero and the chains drive it only after stitching, so the functional comparison
# leaves these ports out of both designs. The last register of each chain keeps its output net.
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
}
if {$removed != $scan_chains} { error "write_netlist: $removed scan outputs found, $scan_chains expected" }
write_verilog $out/${checkpoint}_functional.v
puts "write_netlist: $out/${checkpoint}_functional.v without $removed scan outputs"
