# Route the changed nets of a metal-only change in a scratch layout whose other nets are held as special wiring

source flow/settings.tcl
set_thread_count $threads
set scratch $::env(ECO_SCRATCH)
set routed $::env(ECO_ROUTED)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $scratch

# route the regular nets, which are the changed ones alone
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Antennas are cured by layer jumps alone, since a metal-only change can add no diode.
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -or_seed $seed -bridge_antennas -no_timing -verbose 1
check_antennas -report_file $::env(ECO_ANTENNA)
puts "eco_route: [check_wiring] wiring faults"
write_def $routed
