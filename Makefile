# cpe_stripe build

include tools/tools.mk

# level: the release macro cpe_stripe, or its four-lane derivative cpe_stripe_l4 (make LEVEL=cpe_stripe_l4)
LEVEL ?= cpe_stripe
ifeq ($(LEVEL),cpe_stripe)
LEVEL_BUILD := build
PAIR_TOP := cpe_pair
else ifeq ($(LEVEL),cpe_stripe_l4)
LEVEL_BUILD := build/l4
PAIR_TOP := cpe_pair_l4
else
$(error LEVEL must be cpe_stripe or cpe_stripe_l4)
endif
TOP := $(LEVEL)
DESIGN := designs/$(TOP).json
PAIR_DESIGN := designs/$(PAIR_TOP).json
BUILD := $(LEVEL_BUILD)/flow
export FLOW_LEVEL := $(LEVEL)
export FLOW_BUILD := $(BUILD)

# A stage is redone when the hash of its inputs differs from its stamp. Contents count, not dates,
# because the checkout is laid anew while build/ is kept.
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(BUILD)
	@key=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  ( $(3) ) > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; echo "$(1): failed"; exit 1; }; \
	  echo $$key > $(BUILD)/$(1).stamp; \
	  echo "$(1): done"; \
	fi
endef

# sources from the design file, or from FILE_LIST
ifdef FILE_LIST
RTL_LIST := $(FILE_LIST)
RTL_FILES := $(shell cat $(FILE_LIST))
else
RTL_LIST := $(BUILD)/synth/files.f
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
endif
# build options of the design file, without the simulation models' FUNCTIONAL
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(o for o in json.load(open(sys.argv[1])).get("defines") or [] if o != "FUNCTIONAL"))' $(DESIGN) 2>/dev/null)

# Build options live in headers, which no design file lists.
RTL_HEADERS := $(wildcard rtl/*.svh)

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/interface.sdc
FLOW_COMMON := flow/settings.tcl $(wildcard flow/$(LEVEL).tcl) flow/load.tcl $(CONSTRAINTS)
ECO_SCRIPTS := $(wildcard eco/*.tcl)

.PHONY: synth floorplan power scan place_global spares stitch place_detail place cts route_global route_detail eco gds image check-floorplan check-floorplan-bad clean-flow

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no sources in $(DESIGN); give FILE_LIST=one-source-a-line.f"; exit 1; }
	@mkdir -p $(BUILD)/synth
ifndef FILE_LIST
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + o for o in d.get("defines") or [] if o != "FUNCTIONAL"] + d["files"]))' \
	  $(DESIGN) > $(RTL_LIST)
endif
	$(call stage,synth,tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(RTL_HEADERS) $(CONSTRAINTS),$(SYNTH) $(TOP) $(RTL_LIST) constraints/func.sdc $(BUILD)/synth)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/synth.stamp,$(LAYOUT) flow/floorplan.tcl)

power: floorplan
	$(call stage,power,flow/power.tcl $(FLOW_COMMON) $(BUILD)/floorplan.stamp,$(LAYOUT) flow/power.tcl)

scan: power
	$(call stage,scan,flow/scan.tcl $(FLOW_COMMON) $(BUILD)/power.stamp,$(LAYOUT) flow/scan.tcl)

place_global: scan
	$(call stage,place_global,flow/place_global.tcl $(FLOW_COMMON) $(BUILD)/scan.stamp,$(LAYOUT) flow/place_global.tcl)

spares: place_global
	$(call stage,spares,flow/spares.tcl $(FLOW_COMMON) $(BUILD)/place_global.stamp,$(LAYOUT) flow/spares.tcl)

stitch: spares
	$(call stage,stitch,flow/stitch.tcl $(FLOW_COMMON) $(BUILD)/spares.stamp,$(LAYOUT) flow/stitch.tcl)

place_detail: stitch
	$(call stage,place_detail,flow/place_detail.tcl flow/reset_tree.tcl $(FLOW_COMMON) $(BUILD)/stitch.stamp,$(LAYOUT) flow/place_detail.tcl)

place: place_detail

cts: place_detail
	$(call stage,cts,flow/cts.tcl $(FLOW_COMMON) $(BUILD)/place_detail.stamp,$(LAYOUT) flow/cts.tcl)

route_global: cts
	$(call stage,route_global,flow/route_global.tcl $(FLOW_COMMON) $(BUILD)/cts.stamp,$(LAYOUT) flow/route_global.tcl)

route_detail: route_global
	$(call stage,route_detail,flow/route_detail.tcl $(FLOW_COMMON) $(BUILD)/route_global.stamp,$(LAYOUT) flow/route_detail.tcl)

eco: route_detail
	$(call stage,eco,flow/eco.tcl flow/fill_rules.json $(FLOW_COMMON) $(BUILD)/route_detail.stamp $(ECO_SCRIPTS),$(LAYOUT) flow/eco.tcl)

# stream the final layout with the kit's layer map, on the LEF views that the layout was made with
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GDS_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
# The DEF's metal fill goes into the top cell, and Activ and GatPoly fill are added in the GDS alone.
gds: eco
	$(call stage,gds,flow/gds.py flow/stripe_fill.py $(BUILD)/eco.stamp,klayout -zz -r flow/gds.py -rd design=$(BUILD)/final.def -rd output=$(BUILD)/final.gds \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(GDS_MAP) -rd allowed_empty="RM_IHPSG13_[12]P_BITKIT_16x2_" \
	  -rd front_fill=flow/stripe_fill.py -rd sram_cells="$(MACROS)" -rd sram_clearance=1.0 -rd threads=4)

# draw the placed and the routed layout
image: eco
	$(call stage,image,flow/image.tcl $(BUILD)/place_detail.stamp $(BUILD)/eco.stamp,FLOW_STAGE=place_detail $(PICTURE) flow/image.tcl && FLOW_STAGE=final $(PICTURE) flow/image.tcl)

# check the placed design against the floorplan and scan targets
check-floorplan: place_detail
	$(LAYOUT) scripts/check_floorplan.tcl

# The same check on a damaged copy must fail: a macro mirrored in y, an east pin off its partner, a broken chain
# and a register removed.
check-floorplan-bad: place_detail
	@if CHECK_DAMAGE=tests/cases/floorplan_damage.tcl $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; \
	elif grep -q "checks failed" $(BUILD)/check_floorplan_bad.log; then \
	  grep FAIL $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-bad: failed as expected"; \
	else \
	  tail -5 $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-bad: the check did not run to its verdict"; exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD)/*.stamp

# small pictures of the routed stripe for the README and the run records, the second without fill
# The second picture starts the GUI offscreen, because display controls, highlights and heat maps are drawn only
# with it.
picture: eco
	$(PICTURE) flow/picture.tcl
	$(PICTURE) -gui flow/picture_nofill.tcl

# project checks and continuous integration
include checks.mk
# prove the routed netlist
EQUIV_STAGE := eco
include tools/equiv.mk
include project_checks.mk
include handoff.mk
include pair.mk
include fill.mk
include fill_timing.mk
include seam.mk
include stripe_fill.mk
include power.mk
include eco.mk
include mutant_proofs.mk
