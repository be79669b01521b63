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
# ends of each strap. VDD straps lie every 60 um, VSS straps 30 um above them. The power stage of the flow
# writes this list to build/l4/pair/power_sources.toml, here for copies of 1372.8 x 2745.6 um in a pair of
# 2913.6 x 2916.12 um. Another outline of cpe_stripe_l4 moves the straps, and the list is then taken again
# from that file.
[power]
sources.VDD = [
    ["TopMetal2", 8.00, 72.19],
    ["TopMetal2", 8.00, 132.19],
    ["TopMetal2", 8.00, 192.19],
    ["TopMetal2", 8.00, 252.19],
    ["TopMetal2", 8.00, 312.19],
    ["TopMetal2", 8.00, 372.19],
    ["TopMetal2", 8.00, 432.19],
    ["TopMetal2", 8.00, 492.19],
    ["TopMetal2", 8.00, 552.19],
    ["TopMetal2", 8.00, 612.19],
    ["TopMetal2", 8.00, 672.19],
    ["TopMetal2", 8.00, 732.19],
    ["TopMetal2", 8.00, 792.19],
    ["TopMetal2", 8.00, 852.19],
    ["TopMetal2", 8.00, 912.19],
    ["TopMetal2", 8.00, 972.19],
    ["TopMetal2", 8.00, 1032.19],
    ["TopMetal2", 8.00, 1092.19],
    ["TopMetal2", 8.00, 1152.19],
    ["TopMetal2", 8.00, 1212.19],
    ["TopMetal2", 8.00, 1272.19],
    ["TopMetal2", 8.00, 1332.19],
    ["TopMetal2", 8.00, 1392.19],
    ["TopMetal2", 8.00, 1452.19],
    ["TopMetal2", 8.00, 1512.19],
    ["TopMetal2", 8.00, 1572.19],
    ["TopMetal2", 8.00, 1632.19],
    ["TopMetal2", 8.00, 1692.19],
    ["TopMetal2", 8.00, 1752.19],
    ["TopMetal2", 8.00, 1812.19],
    ["TopMetal2", 8.00, 1872.19],
    ["TopMetal2", 8.00, 1932.19],
    ["TopMetal2", 8.00, 1992.19],
    ["TopMetal2", 8.00, 2052.19],
    ["TopMetal2", 8.00, 2112.19],
    ["TopMetal2", 8.00, 2172.19],
    ["TopMetal2", 8.00, 2232.19],
    ["TopMetal2", 8.00, 2292.19],
    ["TopMetal2", 8.00, 2352.19],
    ["TopMetal2", 8.00, 2412.19],
    ["TopMetal2", 8.00, 2472.19],
    ["TopMetal2", 8.00, 2532.19],
    ["TopMetal2", 8.00, 2592.19],
    ["TopMetal2", 8.00, 2652.19],
    ["TopMetal2", 8.00, 2712.19],
    ["TopMetal2", 8.00, 2772.19],
    ["TopMetal2", 8.00, 2832.19],
    ["TopMetal2", 2905.60, 72.19],
    ["TopMetal2", 2905.60, 132.19],
    ["TopMetal2", 2905.60, 192.19],
    ["TopMetal2", 2905.60, 252.19],
    ["TopMetal2", 2905.60, 312.19],
    ["TopMetal2", 2905.60, 372.19],
    ["TopMetal2", 2905.60, 432.19],
    ["TopMetal2", 2905.60, 492.19],
    ["TopMetal2", 2905.60, 552.19],
    ["TopMetal2", 2905.60, 612.19],
    ["TopMetal2", 2905.60, 672.19],
    ["TopMetal2", 2905.60, 732.19],
    ["TopMetal2", 2905.60, 792.19],
    ["TopMetal2", 2905.60, 852.19],
    ["TopMetal2", 2905.60, 912.19],
    ["TopMetal2", 2905.60, 972.19],
    ["TopMetal2", 2905.60, 1032.19],
    ["TopMetal2", 2905.60, 1092.19],
    ["TopMetal2", 2905.60, 1152.19],
    ["TopMetal2", 2905.60, 1212.19],
    ["TopMetal2", 2905.60, 1272.19],
    ["TopMetal2", 2905.60, 1332.19],
    ["TopMetal2", 2905.60, 1392.19],
    ["TopMetal2", 2905.60, 1452.19],
    ["TopMetal2", 2905.60, 1512.19],
    ["TopMetal2", 2905.60, 1572.19],
    ["TopMetal2", 2905.60, 1632.19],
    ["TopMetal2", 2905.60, 1692.19],
    ["TopMetal2", 2905.60, 1752.19],
    ["TopMetal2", 2905.60, 1812.19],
    ["TopMetal2", 2905.60, 1872.19],
    ["TopMetal2", 2905.60, 1932.19],
    ["TopMetal2", 2905.60, 1992.19],
    ["TopMetal2", 2905.60, 2052.19],
    ["TopMetal2", 2905.60, 2112.19],
    ["TopMetal2", 2905.60, 2172.19],
    ["TopMetal2", 2905.60, 2232.19],
    ["TopMetal2", 2905.60, 2292.19],
    ["TopMetal2", 2905.60, 2352.19],
    ["TopMetal2", 2905.60, 2412.19],
    ["TopMetal2", 2905.60, 2472.19],
    ["TopMetal2", 2905.60, 2532.19],
    ["TopMetal2", 2905.60, 2592.19],
    ["TopMetal2", 2905.60, 2652.19],
    ["TopMetal2", 2905.60, 2712.19],
    ["TopMetal2", 2905.60, 2772.19],
    ["TopMetal2", 2905.60, 2832.19]
]
sources.VSS = [
    ["TopMetal2", 8.00, 102.19],
    ["TopMetal2", 8.00, 162.19],
    ["TopMetal2", 8.00, 222.19],
    ["TopMetal2", 8.00, 282.19],
    ["TopMetal2", 8.00, 342.19],
    ["TopMetal2", 8.00, 402.19],
    ["TopMetal2", 8.00, 462.19],
    ["TopMetal2", 8.00, 522.19],
    ["TopMetal2", 8.00, 582.19],
    ["TopMetal2", 8.00, 642.19],
    ["TopMetal2", 8.00, 702.19],
    ["TopMetal2", 8.00, 762.19],
    ["TopMetal2", 8.00, 822.19],
    ["TopMetal2", 8.00, 882.19],
    ["TopMetal2", 8.00, 942.19],
    ["TopMetal2", 8.00, 1002.19],
    ["TopMetal2", 8.00, 1062.19],
    ["TopMetal2", 8.00, 1122.19],
    ["TopMetal2", 8.00, 1182.19],
    ["TopMetal2", 8.00, 1242.19],
    ["TopMetal2", 8.00, 1302.19],
    ["TopMetal2", 8.00, 1362.19],
    ["TopMetal2", 8.00, 1422.19],
    ["TopMetal2", 8.00, 1482.19],
    ["TopMetal2", 8.00, 1542.19],
    ["TopMetal2", 8.00, 1602.19],
    ["TopMetal2", 8.00, 1662.19],
    ["TopMetal2", 8.00, 1722.19],
    ["TopMetal2", 8.00, 1782.19],
    ["TopMetal2", 8.00, 1842.19],
    ["TopMetal2", 8.00, 1902.19],
    ["TopMetal2", 8.00, 1962.19],
    ["TopMetal2", 8.00, 2022.19],
    ["TopMetal2", 8.00, 2082.19],
    ["TopMetal2", 8.00, 2142.19],
    ["TopMetal2", 8.00, 2202.19],
    ["TopMetal2", 8.00, 2262.19],
    ["TopMetal2", 8.00, 2322.19],
    ["TopMetal2", 8.00, 2382.19],
    ["TopMetal2", 8.00, 2442.19],
    ["TopMetal2", 8.00, 2502.19],
    ["TopMetal2", 8.00, 2562.19],
    ["TopMetal2", 8.00, 2622.19],
    ["TopMetal2", 8.00, 2682.19],
    ["TopMetal2", 8.00, 2742.19],
    ["TopMetal2", 8.00, 2802.19],
    ["TopMetal2", 8.00, 2862.19],
    ["TopMetal2", 2905.60, 102.19],
    ["TopMetal2", 2905.60, 162.19],
    ["TopMetal2", 2905.60, 222.19],
    ["TopMetal2", 2905.60, 282.19],
    ["TopMetal2", 2905.60, 342.19],
    ["TopMetal2", 2905.60, 402.19],
    ["TopMetal2", 2905.60, 462.19],
    ["TopMetal2", 2905.60, 522.19],
    ["TopMetal2", 2905.60, 582.19],
    ["TopMetal2", 2905.60, 642.19],
    ["TopMetal2", 2905.60, 702.19],
    ["TopMetal2", 2905.60, 762.19],
    ["TopMetal2", 2905.60, 822.19],
    ["TopMetal2", 2905.60, 882.19],
    ["TopMetal2", 2905.60, 942.19],
    ["TopMetal2", 2905.60, 1002.19],
    ["TopMetal2", 2905.60, 1062.19],
    ["TopMetal2", 2905.60, 1122.19],
    ["TopMetal2", 2905.60, 1182.19],
    ["TopMetal2", 2905.60, 1242.19],
    ["TopMetal2", 2905.60, 1302.19],
    ["TopMetal2", 2905.60, 1362.19],
    ["TopMetal2", 2905.60, 1422.19],
    ["TopMetal2", 2905.60, 1482.19],
    ["TopMetal2", 2905.60, 1542.19],
    ["TopMetal2", 2905.60, 1602.19],
    ["TopMetal2", 2905.60, 1662.19],
    ["TopMetal2", 2905.60, 1722.19],
    ["TopMetal2", 2905.60, 1782.19],
    ["TopMetal2", 2905.60, 1842.19],
    ["TopMetal2", 2905.60, 1902.19],
    ["TopMetal2", 2905.60, 1962.19],
    ["TopMetal2", 2905.60, 2022.19],
    ["TopMetal2", 2905.60, 2082.19],
    ["TopMetal2", 2905.60, 2142.19],
    ["TopMetal2", 2905.60, 2202.19],
    ["TopMetal2", 2905.60, 2262.19],
    ["TopMetal2", 2905.60, 2322.19],
    ["TopMetal2", 2905.60, 2382.19],
    ["TopMetal2", 2905.60, 2442.19],
    ["TopMetal2", 2905.60, 2502.19],
    ["TopMetal2", 2905.60, 2562.19],
    ["TopMetal2", 2905.60, 2622.19],
    ["TopMetal2", 2905.60, 2682.19],
    ["TopMetal2", 2905.60, 2742.19],
    ["TopMetal2", 2905.60, 2802.19],
    ["TopMetal2", 2905.60, 2862.19]
]
