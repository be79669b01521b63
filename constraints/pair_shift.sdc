# cpe_pair scan shift mode

# shift clock on the core clock pin
create_clock -name core_clk_pin -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk_pin]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk_pin]

# Hold scan_mode and scan_en high, because every register shifts in this mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/pair_interface.sdc

# resets: asynchronous inputs
# In scan mode each reset reaches the reset pin of every register of its copy through the synchronizer's bypass.
# Bound them by half the shift period and drop their hold and removal checks, because the tester changes them
# only between loads.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst0_n rst1_n}]
set_false_path -hold -from [get_ports {rst0_n rst1_n}]
