# cpe_stripe_l4 sign-off configuration

include = "signoff/cpe_stripe_l4.limits.toml"
design = "designs/cpe_stripe_l4.json"

# flow results of the four-lane build, or a kept copy of them with -D flow=FOLDER
[vars]
flow = "build/l4/flow"

[files]
synth = "$flow/synth/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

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
