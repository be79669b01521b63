# Hand-off views of the block

VIEWS := $(LEVEL_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_COMMON := flow/settings.tcl $(wildcard flow/$(LEVEL).tcl) constraints/views.sdc $(BUILD)/eco.stamp

# stages that the views and the pair's timing start from; set them empty to take the built ones as they are
VIEW_STAGE ?= eco
PAIR_STAGE ?= pair-feed

# A step is redone when the hash of its inputs differs from its stamp, as the layout stages are.
# $(1) folder, $(2) step, $(3) input files, $(4) command
define hashed_step
	@mkdir -p $(1)
	@key=$$(cat $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1)/$(2).stamp ] && [ "$$(cat $(1)/$(2).stamp)" = "$$key" ]; then \
	  echo "$(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2).stamp; \
	  echo "$(2): running, log in $(1)/$(2).log"; \
	  ( $(4) ) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; echo "$(2): failed"; exit 1; }; \
	  echo $$key > $(1)/$(2).stamp; \
	  echo "$(2): done"; \
	fi
endef

VIEW_TIMING := $(addprefix handoff-timing-,$(VIEW_CORNERS))

.PHONY: handoff handoff-abstract handoff-sdc $(VIEW_SDC) handoff-timing $(VIEW_TIMING) handoff-gds handoff-spares check-halo check-halo-bad

handoff: handoff-abstract handoff-sdc handoff-timing handoff-gds handoff-spares
	@ls -l $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP)_spares.csv \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_latency_$(corner).tcl)

# abstract, routed netlist and constraints
handoff-abstract: $(VIEW_STAGE)
	$(call hashed_step,$(VIEWS),view_abstract,flow/handoff_abstract.tcl $(VIEW_COMMON) $(CONSTRAINTS),HANDOFF_VIEWS=$(VIEWS) $(LAYOUT) flow/handoff_abstract.tcl)

# constraints of both modes, one session a mode
VIEW_MODES := func shift
VIEW_SDC := $(addprefix handoff-sdc-,$(VIEW_MODES))

handoff-sdc: $(VIEW_SDC)

$(VIEW_SDC): handoff-sdc-%: $(VIEW_STAGE)
	$(call hashed_step,$(VIEWS),view_sdc_$*,flow/handoff_sdc.tcl $(VIEW_COMMON) $(CONSTRAINTS),HANDOFF_VIEWS=$(VIEWS) HANDOFF_MODE=$* $(LAYOUT) flow/handoff_sdc.tcl)

# timing view and parasitics, one session a corner
handoff-timing: $(VIEW_TIMING)

$(VIEW_TIMING): handoff-timing-%: $(VIEW_STAGE)
	$(call hashed_step,$(VIEWS),view_timing_$*,flow/handoff_timing.tcl $(VIEW_COMMON),HANDOFF_VIEWS=$(VIEWS) HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_timing.tcl)

# halo and credit hops between the pair's copies through the corner's view, one session a mode and corner
HALO_RUNS := func:slow func:typ func:fast shift:slow shift:typ shift:fast
check-halo: $(PAIR_STAGE) handoff-timing
	@mkdir -p $(CHECKS)/halo
	@failed=""; for run in $(HALO_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; log=$(CHECKS)/halo/$${mode}_$$corner.log; \
	  echo "check-halo: $$mode at $$corner, log in $$log"; \
	  HALO_MODE=$$mode HALO_CORNER=$$corner HALO_OUTPUT=$(CHECKS)/halo PAIR_VIEWS=$(VIEWS) PAIR_BUILD=$(PAIR) \
	    $(CHECK_LAYOUT) scripts/checks/halo_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FIGURE)" $$log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS halo_timing:" $$log; then grep -m1 "^Error" $$log; failed="$$failed $$mode:$$corner"; fi; \
	done; \
	$(call verdict,check-halo)

# the slow view with every halo and credit output 6 ns late and no checks on west_halo_valid, then 2.5 ns early
check-halo-bad: $(PAIR_STAGE) handoff-timing
	@mkdir -p $(CHECKS)/halo_bad
	python3 tests/cases/check_halo_bad.py $(VIEWS)/$(TOP)_slow.lib $(CHECKS)/halo_bad/$(TOP)_slow.lib
	@HALO_MODE=func HALO_CORNER=slow HALO_OUTPUT=$(CHECKS)/halo_bad HALO_VIEW=$(CHECKS)/halo_bad/$(TOP)_slow.lib PAIR_VIEWS=$(VIEWS) \
	  PAIR_BUILD=$(PAIR) $(CHECK_LAYOUT) scripts/checks/halo_timing.tcl > $(CHECKS)/halo_bad/func_slow.log 2>&1; \
	for item in "FAIL data hop .* setup slack" "FAIL credit hop .* setup slack" "FAIL valid hop .* not constrained"; do \
	  grep -q "^$$item" $(CHECKS)/halo_bad/func_slow.log || { tail -8 $(CHECKS)/halo_bad/func_slow.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(CHECKS)/halo_bad/func_slow.log,FAIL halo_timing:)
	@mkdir -p $(CHECKS)/halo_bad_early
	python3 tests/cases/check_halo_bad.py $(VIEWS)/$(TOP)_slow.lib $(CHECKS)/halo_bad_early/$(TOP)_slow.lib -2.5
	@HALO_MODE=func HALO_CORNER=slow HALO_OUTPUT=$(CHECKS)/halo_bad_early HALO_VIEW=$(CHECKS)/halo_bad_early/$(TOP)_slow.lib PAIR_VIEWS=$(VIEWS) \
	  PAIR_BUILD=$(PAIR) $(CHECK_LAYOUT) scripts/checks/halo_timing.tcl > $(CHECKS)/halo_bad_early/func_slow.log 2>&1; \
	for item in "FAIL data hop .* hold slack" "FAIL credit hop .* hold slack"; do \
	  grep -q "^$$item" $(CHECKS)/halo_bad_early/func_slow.log || { tail -8 $(CHECKS)/halo_bad_early/func_slow.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(CHECKS)/halo_bad_early/func_slow.log,FAIL halo_timing:)

# spare cells by cluster, with type and place
handoff-spares: $(VIEW_STAGE)
	$(call hashed_step,$(VIEWS),view_spares,flow/handoff_spares.tcl $(VIEW_COMMON),HANDOFF_VIEWS=$(VIEWS) $(LAYOUT) flow/handoff_spares.tcl)

# layout with the SRAMs merged in
handoff-gds: gds
	$(call hashed_step,$(VIEWS),view_gds,$(BUILD)/gds.stamp,cp $(BUILD)/final.gds $(VIEWS)/$(TOP).gds)
