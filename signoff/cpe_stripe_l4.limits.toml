# cpe_stripe_l4 limits from the specification: the four-lane derivative

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 63,000 cells, 40% under cpe_stripe's 105,000
cells = 126000

# static drop, 2.5% here and 0.5% in the chip grid of cpe_pair_l4
[limits]
ir_drop_pct = 2.5

# signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# north edge: ingress and scan in
[[timing.port]]
name = ["s_axis_*", "scan_in*", "scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
load_ff = 30

# south edge: egress and scan out
[[timing.port]]
name = ["m_axis_*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
load_ff = 30

# west and east edges: halo link to the abutted neighbours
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

# outline within 4.5 mm2, height twice width, sized at 66% utilization and frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 4500000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.999
max = 2.001

# one 16-column group-row of four lanes every 9 x Cin cycles at Cin = 32
[[goal]]
figure = "bench_row_cycles"
max = 288

# power on the bench's workload at the typical corner: 170 mW with the MAC array's share halved
[[goal]]
figure = "power_mw"
max = 120
