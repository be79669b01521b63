# Pair build: two abutted copies of the block

include tools/pair.mk

PAIR := $(LEVEL_BUILD)/pair
PAIR_VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib
PAIR_LATENCY := $(foreach corner,slow typ fast,$(VIEWS)/$(TOP)_latency_$(corner).tcl)
PAIR_COMMON := flow/settings.tcl $(wildcard flow/$(LEVEL).tcl) flow/pair_settings.tcl flow/pair_load.tcl constraints/pair_func.sdc constraints/pair_interface.sdc
PAIR_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PAIR_DESIGN) 2>/dev/null)

.PHONY: pair pair-feed $(PAIR_FEED) pair-synth pair-floorplan pair-power pair-route pair-gds pair-image pair-flat-timing pair-flat-timing-bad pair-early

pair: pair-gds pair-feed

# The stages up to routing read the constraints before the clock feed is timed, and take it as 0. Every other
# reader of the pair's constraints needs the feed of its corner.
PAIR_UNTIMED := PAIR_FEED_UNTIMED=1

# The pair's scripts and constraints take the names and folders of the level from these.
export PAIR_TOP
export PAIR_BLOCK := $(TOP)
export PAIR_BUILD := $(PAIR)
export PAIR_VIEWS := $(VIEWS)

# synthesis with the copies as boxes of the block's views
# The file list takes the design file's build options, but not the simulation models' FUNCTIONAL.
pair-synth: handoff-abstract handoff-timing
	@mkdir -p $(PAIR)/synth
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + o for o in d.get("defines") or [] if o != "FUNCTIONAL"] + d["files"]))' \
	  $(PAIR_DESIGN) > $(PAIR)/synth/files.f
	$(call hashed_step,$(PAIR),pair_synth,tools/synth_pair.tcl $(PAIR)/synth/files.f $(PAIR_RTL) $(RTL_HEADERS) $(PAIR_VIEW_FILES) $(PAIR_LATENCY) constraints/pair_func.sdc constraints/pair_interface.sdc,$(PAIR_UNTIMED) $(SYNTH_PAIR) $(PAIR_TOP) $(PAIR)/synth/files.f constraints/pair_func.sdc $(VIEWS) $(PAIR)/synth)

# copies, pins, port buffers and the clock feed
pair-floorplan: pair-synth
	$(call hashed_step,$(PAIR),pair_floorplan,flow/pair_floorplan.tcl $(PAIR_COMMON) $(PAIR)/pair_synth.stamp,$(PAIR_UNTIMED) $(LAYOUT) flow/pair_floorplan.tcl)

# ring and TopMetal2 straps onto the copies' TopMetal1 pins
pair-power: pair-floorplan
	$(call hashed_step,$(PAIR),pair_power,flow/pair_power.tcl $(PAIR_COMMON) $(PAIR)/pair_floorplan.stamp,$(PAIR_UNTIMED) $(LAYOUT) flow/pair_power.tcl)

# the pair's own nets
pair-route: pair-power
	$(call hashed_step,$(PAIR),pair_route,flow/pair_route.tcl $(PAIR_COMMON) $(PAIR)/pair_power.stamp,$(PAIR_UNTIMED) $(LAYOUT) flow/pair_route.tcl)

# time the clock feed to the copies' pins at each corner, for the pair's constraints
PAIR_FEED := $(addprefix pair-feed-,slow typ fast)

pair-feed: $(PAIR_FEED)

$(PAIR_FEED): pair-feed-%: pair-route
	$(call hashed_step,$(PAIR),pair_feed_$*,flow/pair_feed.tcl $(PAIR)/pair_route.stamp $(VIEWS)/view_timing_$*.stamp,PAIR_CORNER=$* $(LAYOUT) flow/pair_feed.tcl)

# stream the pair with the cells' and the block's layouts
# The LEF and GDS paths are absolute, because the reader takes relative ones from the DEF's folder.
PAIR_GDS_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(abspath $(VIEWS)/$(TOP).lef)
PAIR_GDS_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(abspath $(VIEWS)/$(TOP).gds)
pair-gds: pair-route handoff-gds
	$(call hashed_step,$(PAIR),pair_gds,flow/gds.py $(PAIR)/pair_route.stamp $(VIEWS)/view_gds.stamp,klayout -zz -r flow/gds.py -rd design=$(PAIR)/final.def \
	  -rd output=$(PAIR)/final.gds -rd lefs="$(PAIR_GDS_LEFS)" -rd cells="$(PAIR_GDS_CELLS)" -rd layer_map=$(GDS_MAP) \
	  -rd allowed_empty="RM_IHPSG13_[12]P_BITKIT_16x2_" -rd filled_blocks=$(TOP))

# constraints of the placed pair, with the copies as their views
pair-early: pair-feed
	signoff run signoff/$(PAIR_TOP).toml --early $(PAIR)/final.def --out $(PAIR)/early

# flat timing of both copies and the pair's own nets, each mode and corner in a session of its own, on the
# corner's parasitics of the copies
PAIR_FLAT_RUNS := func:slow func:fast func:typ shift:slow shift:fast shift:typ
PAIR_FLAT_DIR := $(PAIR)/flat
pair-flat-timing: $(PAIR_STAGE) handoff-timing
	@mkdir -p $(PAIR_FLAT_DIR)
	@failed=""; for run in $(PAIR_FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; log=$(PAIR_FLAT_DIR)/$${mode}_$$corner.log; \
	  echo "pair-flat-timing: $$mode at $$corner, log in $$log"; \
	  PAIR_MODE=$$mode PAIR_CORNER=$$corner PAIR_VIEWS=$(VIEWS) PAIR_FLAT=$(PAIR_FLAT_DIR) $(LAYOUT) flow/pair_flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FIGURE)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS pair_flat_timing:" $$log; then grep -m1 "^Error" $$log; failed="$$failed $$mode:$$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "pair-flat-timing: FAIL at$$failed"; exit 1; fi; echo "pair-flat-timing: PASS"

# The same timing with the functional clock at 5.5 ns must fail.
pair-flat-timing-bad: $(PAIR_STAGE) handoff-timing
	@mkdir -p $(PAIR_FLAT_DIR)_bad
	@PAIR_MODE=func PAIR_CORNER=slow PAIR_PERIOD=5.5 PAIR_VIEWS=$(VIEWS) PAIR_FLAT=$(PAIR_FLAT_DIR)_bad $(LAYOUT) flow/pair_flat_timing.tcl \
	  > $(PAIR_FLAT_DIR)_bad/func_slow.log 2>&1; \
	grep -E "^(FAIL|FIGURE)" $(PAIR_FLAT_DIR)_bad/func_slow.log | head -12; \
	if grep -q "^FAIL pair_flat_timing:" $(PAIR_FLAT_DIR)_bad/func_slow.log; then echo "$@: failed as expected"; \
	else tail -5 $(PAIR_FLAT_DIR)_bad/func_slow.log; echo "$@: the timing did not fail at the tighter period"; exit 1; fi

# draw the routed pair
pair-image: pair-route
	$(call hashed_step,$(PAIR),pair_image,flow/pair_image.tcl $(PAIR)/pair_route.stamp,$(PICTURE) flow/pair_image.tcl)
