# cpe_pair sign-off configuration

include = "signoff/cpe_pair.limits.toml"
design = "designs/cpe_pair.json"

# The pair's own cells are a buffer at each of the 492 ports that switch and the clock feed. scan_en and
# scan_mode are held by case analysis in both modes and core_clk goes through the feed, so they get no buffer.
cells = 493

# flow results
[files]
synth = "build/pair/synth/synth.v"
def = "build/pair/final.def"
gds = "build/pair/final_filled.gds"

# the kit's density rules, on the pair filled by make pair-fill
[decks]
density = true

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pair_shift.sdc"]

# the hardened copies, by their hand-off views
[[macro]]
name = "cpe_stripe"
lef = "build/views/cpe_stripe.lef"
gds = "build/views/cpe_stripe.gds"
lib = { slow = "build/views/cpe_stripe_slow.lib", typical = "build/views/cpe_stripe_typ.lib", fast = "build/views/cpe_stripe_fast.lib" }

# kit SRAMs inside each copy
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# reset pins of the two copies
# Each reset goes straight to the rst_n pin of one copy, whose own cpe_reset_sync releases it. That synchronizer
# lies inside the copy's timing view here, so its chain is checked by the crossings of cpe_stripe.
[[crossing]]
scheme = "other"
from = ["rst0_n", "rst1_n"]
modes = ["func"]
reason = "each reset reaches only the rst_n pin of one copy, whose cpe_reset_sync is checked at the level of cpe_stripe"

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
# ends of each strap. VDD straps lie every 60 um, VSS straps 30 um above them. The power
# stage of the flow writes this list for the current outline to build/pair/power_sources.toml.
[power]
sources.VDD = [
    ["TopMetal2", 8.00, 64.54],
    ["TopMetal2", 8.00, 124.54],
    ["TopMetal2", 8.00, 184.54],
    ["TopMetal2", 8.00, 244.54],
    ["TopMetal2", 8.00, 304.54],
    ["TopMetal2", 8.00, 364.54],
    ["TopMetal2", 8.00, 424.54],
    ["TopMetal2", 8.00, 484.54],
    ["TopMetal2", 8.00, 544.54],
    ["TopMetal2", 8.00, 604.54],
    ["TopMetal2", 8.00, 664.54],
    ["TopMetal2", 8.00, 724.54],
    ["TopMetal2", 8.00, 784.54],
    ["TopMetal2", 8.00, 844.54],
    ["TopMetal2", 8.00, 904.54],
    ["TopMetal2", 8.00, 964.54],
    ["TopMetal2", 8.00, 1024.54],
    ["TopMetal2", 8.00, 1084.54],
    ["TopMetal2", 8.00, 1144.54],
    ["TopMetal2", 8.00, 1204.54],
    ["TopMetal2", 8.00, 1264.54],
    ["TopMetal2", 8.00, 1324.54],
    ["TopMetal2", 8.00, 1384.54],
    ["TopMetal2", 8.00, 1444.54],
    ["TopMetal2", 8.00, 1504.54],
    ["TopMetal2", 8.00, 1564.54],
    ["TopMetal2", 8.00, 1624.54],
    ["TopMetal2", 8.00, 1684.54],
    ["TopMetal2", 8.00, 1744.54],
    ["TopMetal2", 8.00, 1804.54],
    ["TopMetal2", 8.00, 1864.54],
    ["TopMetal2", 8.00, 1924.54],
    ["TopMetal2", 8.00, 1984.54],
    ["TopMetal2", 8.00, 2044.54],
    ["TopMetal2", 8.00, 2104.54],
    ["TopMetal2", 8.00, 2164.54],
    ["TopMetal2", 8.00, 2224.54],
    ["TopMetal2", 8.00, 2284.54],
    ["TopMetal2", 8.00, 2344.54],
    ["TopMetal2", 8.00, 2404.54],
    ["TopMetal2", 8.00, 2464.54],
    ["TopMetal2", 8.00, 2524.54],
    ["TopMetal2", 8.00, 2584.54],
    ["TopMetal2", 8.00, 2644.54],
    ["TopMetal2", 8.00, 2704.54],
    ["TopMetal2", 8.00, 2764.54],
    ["TopMetal2", 8.00, 2824.54],
    ["TopMetal2", 8.00, 2884.54],
    ["TopMetal2", 8.00, 2944.54],
    ["TopMetal2", 8.00, 3004.54],
    ["TopMetal2", 8.00, 3064.54],
    ["TopMetal2", 8.00, 3124.54],
    ["TopMetal2", 8.00, 3184.54],
    ["TopMetal2", 8.00, 3244.54],
    ["TopMetal2", 8.00, 3304.54],
    ["TopMetal2", 3337.60, 64.54],
    ["TopMetal2", 3337.60, 124.54],
    ["TopMetal2", 3337.60, 184.54],
    ["TopMetal2", 3337.60, 244.54],
    ["TopMetal2", 3337.60, 304.54],
    ["TopMetal2", 3337.60, 364.54],
    ["TopMetal2", 3337.60, 424.54],
    ["TopMetal2", 3337.60, 484.54],
    ["TopMetal2", 3337.60, 544.54],
    ["TopMetal2", 3337.60, 604.54],
    ["TopMetal2", 3337.60, 664.54],
    ["TopMetal2", 3337.60, 724.54],
    ["TopMetal2", 3337.60, 784.54],
    ["TopMetal2", 3337.60, 844.54],
    ["TopMetal2", 3337.60, 904.54],
    ["TopMetal2", 3337.60, 964.54],
    ["TopMetal2", 3337.60, 1024.54],
    ["TopMetal2", 3337.60, 1084.54],
    ["TopMetal2", 3337.60, 1144.54],
    ["TopMetal2", 3337.60, 1204.54],
    ["TopMetal2", 3337.60, 1264.54],
    ["TopMetal2", 3337.60, 1324.54],
    ["TopMetal2", 3337.60, 1384.54],
    ["TopMetal2", 3337.60, 1444.54],
    ["TopMetal2", 3337.60, 1504.54],
    ["TopMetal2", 3337.60, 1564.54],
    ["TopMetal2", 3337.60, 1624.54],
    ["TopMetal2", 3337.60, 1684.54],
    ["TopMetal2", 3337.60, 1744.54],
    ["TopMetal2", 3337.60, 1804.54],
    ["TopMetal2", 3337.60, 1864.54],
    ["TopMetal2", 3337.60, 1924.54],
    ["TopMetal2", 3337.60, 1984.54],
    ["TopMetal2", 3337.60, 2044.54],
    ["TopMetal2", 3337.60, 2104.54],
    ["TopMetal2", 3337.60, 2164.54],
    ["TopMetal2", 3337.60, 2224.54],
    ["TopMetal2", 3337.60, 2284.54],
    ["TopMetal2", 3337.60, 2344.54],
    ["TopMetal2", 3337.60, 2404.54],
    ["TopMetal2", 3337.60, 2464.54],
    ["TopMetal2", 3337.60, 2524.54],
    ["TopMetal2", 3337.60, 2584.54],
    ["TopMetal2", 3337.60, 2644.54],
    ["TopMetal2", 3337.60, 2704.54],
    ["TopMetal2", 3337.60, 2764.54],
    ["TopMetal2", 3337.60, 2824.54],
    ["TopMetal2", 3337.60, 2884.54],
    ["TopMetal2", 3337.60, 2944.54],
    ["TopMetal2", 3337.60, 3004.54],
    ["TopMetal2", 3337.60, 3064.54],
    ["TopMetal2", 3337.60, 3124.54],
    ["TopMetal2", 3337.60, 3184.54],
    ["TopMetal2", 3337.60, 3244.54],
    ["TopMetal2", 3337.60, 3304.54]
]
sources.VSS = [
    ["TopMetal2", 8.00, 94.54],
    ["TopMetal2", 8.00, 154.54],
    ["TopMetal2", 8.00, 214.54],
    ["TopMetal2", 8.00, 274.54],
    ["TopMetal2", 8.00, 334.54],
    ["TopMetal2", 8.00, 394.54],
    ["TopMetal2", 8.00, 454.54],
    ["TopMetal2", 8.00, 514.54],
    ["TopMetal2", 8.00, 574.54],
    ["TopMetal2", 8.00, 634.54],
    ["TopMetal2", 8.00, 694.54],
    ["TopMetal2", 8.00, 754.54],
    ["TopMetal2", 8.00, 814.54],
    ["TopMetal2", 8.00, 874.54],
    ["TopMetal2", 8.00, 934.54],
    ["TopMetal2", 8.00, 994.54],
    ["TopMetal2", 8.00, 1054.54],
    ["TopMetal2", 8.00, 1114.54],
    ["TopMetal2", 8.00, 1174.54],
    ["TopMetal2", 8.00, 1234.54],
    ["TopMetal2", 8.00, 1294.54],
    ["TopMetal2", 8.00, 1354.54],
    ["TopMetal2", 8.00, 1414.54],
    ["TopMetal2", 8.00, 1474.54],
    ["TopMetal2", 8.00, 1534.54],
    ["TopMetal2", 8.00, 1594.54],
    ["TopMetal2", 8.00, 1654.54],
    ["TopMetal2", 8.00, 1714.54],
    ["TopMetal2", 8.00, 1774.54],
    ["TopMetal2", 8.00, 1834.54],
    ["TopMetal2", 8.00, 1894.54],
    ["TopMetal2", 8.00, 1954.54],
    ["TopMetal2", 8.00, 2014.54],
    ["TopMetal2", 8.00, 2074.54],
    ["TopMetal2", 8.00, 2134.54],
    ["TopMetal2", 8.00, 2194.54],
    ["TopMetal2", 8.00, 2254.54],
    ["TopMetal2", 8.00, 2314.54],
    ["TopMetal2", 8.00, 2374.54],
    ["TopMetal2", 8.00, 2434.54],
    ["TopMetal2", 8.00, 2494.54],
    ["TopMetal2", 8.00, 2554.54],
    ["TopMetal2", 8.00, 2614.54],
    ["TopMetal2", 8.00, 2674.54],
    ["TopMetal2", 8.00, 2734.54],
    ["TopMetal2", 8.00, 2794.54],
    ["TopMetal2", 8.00, 2854.54],
    ["TopMetal2", 8.00, 2914.54],
    ["TopMetal2", 8.00, 2974.54],
    ["TopMetal2", 8.00, 3034.54],
    ["TopMetal2", 8.00, 3094.54],
    ["TopMetal2", 8.00, 3154.54],
    ["TopMetal2", 8.00, 3214.54],
    ["TopMetal2", 8.00, 3274.54],
    ["TopMetal2", 3337.60, 94.54],
    ["TopMetal2", 3337.60, 154.54],
    ["TopMetal2", 3337.60, 214.54],
    ["TopMetal2", 3337.60, 274.54],
    ["TopMetal2", 3337.60, 334.54],
    ["TopMetal2", 3337.60, 394.54],
    ["TopMetal2", 3337.60, 454.54],
    ["TopMetal2", 3337.60, 514.54],
    ["TopMetal2", 3337.60, 574.54],
    ["TopMetal2", 3337.60, 634.54],
    ["TopMetal2", 3337.60, 694.54],
    ["TopMetal2", 3337.60, 754.54],
    ["TopMetal2", 3337.60, 814.54],
    ["TopMetal2", 3337.60, 874.54],
    ["TopMetal2", 3337.60, 934.54],
    ["TopMetal2", 3337.60, 994.54],
    ["TopMetal2", 3337.60, 1054.54],
    ["TopMetal2", 3337.60, 1114.54],
    ["TopMetal2", 3337.60, 1174.54],
    ["TopMetal2", 3337.60, 1234.54],
    ["TopMetal2", 3337.60, 1294.54],
    ["TopMetal2", 3337.60, 1354.54],
    ["TopMetal2", 3337.60, 1414.54],
    ["TopMetal2", 3337.60, 1474.54],
    ["TopMetal2", 3337.60, 1534.54],
    ["TopMetal2", 3337.60, 1594.54],
    ["TopMetal2", 3337.60, 1654.54],
    ["TopMetal2", 3337.60, 1714.54],
    ["TopMetal2", 3337.60, 1774.54],
    ["TopMetal2", 3337.60, 1834.54],
    ["TopMetal2", 3337.60, 1894.54],
    ["TopMetal2", 3337.60, 1954.54],
    ["TopMetal2", 3337.60, 2014.54],
    ["TopMetal2", 3337.60, 2074.54],
    ["TopMetal2", 3337.60, 2134.54],
    ["TopMetal2", 3337.60, 2194.54],
    ["TopMetal2", 3337.60, 2254.54],
    ["TopMetal2", 3337.60, 2314.54],
    ["TopMetal2", 3337.60, 2374.54],
    ["TopMetal2", 3337.60, 2434.54],
    ["TopMetal2", 3337.60, 2494.54],
    ["TopMetal2", 3337.60, 2554.54],
    ["TopMetal2", 3337.60, 2614.54],
    ["TopMetal2", 3337.60, 2674.54],
    ["TopMetal2", 3337.60, 2734.54],
    ["TopMetal2", 3337.60, 2794.54],
    ["TopMetal2", 3337.60, 2854.54],
    ["TopMetal2", 3337.60, 2914.54],
    ["TopMetal2", 3337.60, 2974.54],
    ["TopMetal2", 3337.60, 3034.54],
    ["TopMetal2", 3337.60, 3094.54],
    ["TopMetal2", 3337.60, 3154.54],
    ["TopMetal2", 3337.60, 3214.54],
    ["TopMetal2", 3337.60, 3274.54]
]
