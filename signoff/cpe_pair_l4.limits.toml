# cpe_pair_l4 limits from the specification: two abutted copies of the four-lane derivative

kind = "block"
kit = "ihp-sg13g2"

# static drop of the TopMetal2 grid, 0.5% of the 3% shared with cpe_stripe_l4
[limits]
ir_drop_pct = 0.5

# signals on Metal1 to Metal5, chip grid on TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional clock, 155 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# scan shift on the same pin, 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# north edge: both ingress streams and scan in
[[timing.port]]
name = ["s0_axis_*", "s1_axis_*", "scan_in*", "scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
load_ff = 30

# south edge: both egress streams and scan out
[[timing.port]]
name = ["m0_axis_*", "m1_axis_*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
load_ff = 30

# outer west and east edges: halo link to the next copies
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]
load_ff = 10

# every input, the clock included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
