# cpe_pair_l4 sign-off configuration

include = "signoff/cpe_pair_l4.limits.toml"
design = "designs/cpe_pair_l4.json"

# The pair's own cells are a buffer at each of the 492 ports that switch and the clock feed, as in cpe_pair,
# whose ports the derivative keeps. scan_en and scan_mode are held by case analysis in both modes and core_clk
# goes through the feed, so they get no buffer.
cells = 493

# flow results
[files]
synth = "build/l4/pair/synth/synth.v"
def = "build/l4/pair/final.def"
gds = "build/l4/pair/final_filled.gds"

# the kit's density rules, on the pair filled by make pair-fill
[decks]
density = true

# functional and scan shift modes
# The pair's constraints read the copies' clock latency from the block's views and the clock feed from the
# pair's build, so each mode names them.
[[mode]]
name = "func"
sdc = ["constraints/pair_func.sdc"]
vars = { PAIR_BLOCK = "cpe_stripe_l4", PAIR_VIEWS = "build/l4/views", PAIR_BUILD = "build/l4/pair" }

[[mode]]
name = "shift"
sdc = ["constraints/pair_shift.sdc"]
vars = { PAIR_BLOCK = "cpe_stripe_l4", PAIR_VIEWS = "build/l4/views", PAIR_BUILD = "build/l4/pair" }

# the hardened copies, by their hand-off views
[[macro]]
name = "cpe_stripe_l4"
lef = "build/l4/views/cpe_stripe_l4.lef"
gds = "build/l4/views/cpe_stripe_l4.gds"
lib = { slow = "build/l4/views/cpe_stripe_l4_slow.lib", typical = "build/l4/views/cpe_stripe_l4_typ.lib", fast = "build/l4/views/cpe_stripe_l4_fast.lib" }

# kit SRAMs inside each copy
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# reset pins of the two copies
# Each reset goes straight to the rst_n pin of one copy, whose own cpe_reset_sync releases it. That synchronizer
# lies inside the copy's timing view here, so its chain is checked by the crossings of cpe_stripe_l4.
[[crossing]]
scheme = "other"
from = ["rst0_n", "rst1_n"]
modes = ["func"]
reason = "each reset reaches only the rst_n pin of one copy, whose cpe_reset_sync is checked at the level of cpe_stripe_l4"

[[crossing]]
scheme = "other"
from = ["rst0_n", "rst1_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives the resets"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow of each copy"

# The chip feeds its TopMetal2 straps at the west and east edge of every pair, so the drop is taken from both
# ends of each strap. The power stage of the flow writes these feed points for the current outline to
# build/l4/pair/power_sources.toml. The derivative's outline is not frozen yet, so no [power] sources are
# listed, and the grid and drop checks of this level fail until they are.
