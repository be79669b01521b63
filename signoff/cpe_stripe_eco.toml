# cpe_stripe_eco sign-off configuration: the drill change, metal-only on the released cpe_stripe layout

# The change flow writes the nets that the change rewires into frozen.toml beside the changed layout.
include = ["signoff/cpe_stripe_eco.limits.toml", "$eco/frozen.toml"]
design = "designs/cpe_stripe_eco.json"

# change results, and the released layout that they start from
[vars]
eco = "build/eco"
release = "build/flow"

# the patched RTL's own synthesis, and the changed layout
[files]
synth = "$eco/synth/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# the released layout, whose digests make compares with the release record before the change
[frozen]
start = "$release/final.def"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the macro's reset pin, released through cpe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer so that the tester drives the reset"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow"
