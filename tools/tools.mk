# Tool commands of the cpe_stripe flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

# synthesis: tools/synth.tcl TOP FILE_LIST SDC OUTPUT_FOLDER
SYNTH := $(SYNTH_TOOL) tools/synth.tcl

# layout stages and checks: Tcl scripts in OpenROAD's commands
LAYOUT := $(LAYOUT_TOOL) -exit

# pictures from a DEF
PICTURE := QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit

# power from sign-off's workload activity, in OpenROAD's timer, since the router's own has no command for the
# activity of a single pin
POWER_TIMER := $(PICTURE_TOOL) -exit

# versions that the flow was run with
TOOL_VERSIONS := gatesyn 0.19.0, laypnr 0.25.0, poppy 2026-12-14, eqcheck 0.14.0

# synthesis onto the spare cell types: tools/synth_spare.tcl TOP FILE_LIST SDC OUTPUT_FOLDER TYPES
SPARE_SYNTH := $(SYNTH_TOOL) tools/synth_spare.tcl
