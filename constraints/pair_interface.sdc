# cpe_pair ports and derates

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups by edge
set north_inputs [get_ports {s0_axis_tdata[*] s0_axis_tvalid s0_axis_tlast s0_axis_tuser s1_axis_tdata[*] s1_axis_tvalid s1_axis_tlast s1_axis_tuser scan_in[*] scan_en}]
set north_outputs [get_ports {s0_axis_tready s1_axis_tready}]
set south_inputs [get_ports {m0_axis_tready m1_axis_tready}]
set south_outputs [get_ports {m0_axis_tdata[*] m0_axis_tvalid m0_axis_tlast m0_axis_tuser m1_axis_tdata[*] m1_axis_tvalid m1_axis_tlast m1_axis_tuser scan_out[*]}]
set halo_inputs [get_ports {west_halo_data[*] west_halo_tag[*] west_halo_valid east_credit[*]}]
set halo_outputs [get_ports {east_halo_data[*] east_halo_tag[*] east_halo_valid west_credit[*]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [concat $north_outputs $south_outputs]
set_load 0.010 $halo_outputs

# outside clock: the chip's tree matched to the copies' registers
# The copies' registers lie inside their timing views, so the ports are timed against a virtual clock whose
# source latency is the clock's arrival at the copies' core_clk pins plus their mean register arrival from the
# views, derated early and late like the copies' own trees. The chip's tree must clock the neighbours' registers
# with that latency too. The corner comes from sign-off or from the project's own timing scripts, and is slow
# otherwise. The block, its views and the pair's build come from PAIR_BLOCK, PAIR_VIEWS and PAIR_BUILD, which
# make sets for each level and a level's sign-off modes set as variables.
set latency_block [expr {[info exists ::env(PAIR_BLOCK)] ? $::env(PAIR_BLOCK) : "cpe_stripe"}]
set latency_views [expr {[info exists ::env(PAIR_VIEWS)] ? $::env(PAIR_VIEWS) : "build/views"}]
set latency_build [expr {[info exists ::env(PAIR_BUILD)] ? $::env(PAIR_BUILD) : "build/pair"}]
set latency_corner slow
foreach variable {SIGNOFF_CORNER PAIR_CORNER HALO_CORNER} {
    if {[info exists ::env($variable)]} { set latency_corner [lindex [split $::env($variable) _] 0] }
}
source $latency_views/${latency_block}_latency_$latency_corner.tcl
set register_latency [dict get $stripe_latency $latency_corner]

# clock feed from the port to the copies' pins
# The pair's layout times the feed after routing. The stages before that set PAIR_FEED_UNTIMED=1 and take it as 0,
# even where a feed of an older layout lies in the build, so that they give the same result as a clean build. A
# feed taken as 0 moves the virtual clock about 0.25 ns early, which eases input setup and output hold, so every
# other reader fails without the feed of its corner.
set feed_file $latency_build/clock_feed_$latency_corner.tcl
if {[info exists ::env(PAIR_FEED_UNTIMED)] && $::env(PAIR_FEED_UNTIMED) eq "1"} {
    puts "pair constraints: clock feed not timed before the layout, taken as 0"
    set feed_late 0.0
    set feed_early 0.0
} elseif {[file exists $feed_file]} {
    source $feed_file
    set feed_late [dict get $pair_feed $latency_corner late]
    set feed_early [dict get $pair_feed $latency_corner early]
} else {
    error "pair constraints: no clock feed $feed_file at corner $latency_corner; run make pair-feed after the pair's layout"
}

create_clock -name core_clk -period [get_property [get_clocks core_clk_pin] period]
set_clock_latency -source -late [expr {$feed_late + 1.05 * $register_latency}] [get_clocks core_clk]
set_clock_latency -source -early [expr {$feed_early + 0.95 * $register_latency}] [get_clocks core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set outside [list -clock core_clk]

# north edge: both ingress streams, scan in
set_input_delay {*}$outside -max 3.2 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.2 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# south edge: both egress streams, scan out
set_input_delay {*}$outside -max 2.9 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 2.9 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# outer west and east edges: halo link to the next copies
set_input_delay {*}$outside -max 2.3 $halo_inputs
set_input_delay {*}$outside -min 0.0 $halo_inputs
set_output_delay {*}$outside -max 2.3 $halo_outputs
set_output_delay {*}$outside -min 0.0 $halo_outputs
