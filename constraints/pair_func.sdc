# cpe_pair functional mode

# core clock, one feed to both copies
create_clock -name core_clk_pin -period 6.45 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk_pin]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk_pin]

# Hold scan_mode and scan_en low, because the tester drives them only in scan shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pair_interface.sdc

# resets: asynchronous inputs
# Bound rst0_n and rst1_n by 3.0 ns to the registers of each copy's cpe_reset_sync and drop their hold and removal
# checks, because the chip asserts and releases them at any time and the synchronizers retime the release.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst0_n rst1_n}]
set_false_path -hold -from [get_ports {rst0_n rst1_n}]
