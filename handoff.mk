# cpe_stripe hand-off views

VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_COMMON := flow/settings.tcl constraints/views.sdc $(BUILD)/eco.stamp

# stages that the views and the pair's timing start from; set them empty to take the built ones as they are
VIEW_STAGE ?= eco
PAIR_STAGE ?= pair-route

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

.PHONY: handoff handoff-abstract handoff-timing $(VIEW_TIMING) handoff-gds

handoff: handoff-abstract handoff-timing handoff-gds
	@ls -l $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

# abstract, routed netlist and constraints
handoff-abstract: $(VIEW_STAGE)
	$(call hashed_step,$(VIEWS),view_abstract,flow/handoff_abstract.tcl $(VIEW_COMMON) $(CONSTRAINTS),HANDOFF_VIEWS=$(VIEWS) $(LAYOUT) flow/handoff_abstract.tcl)

# timing view and parasitics, one session a corner
handoff-timing: $(VIEW_TIMING)

$(VIEW_TIMING): handoff-timing-%: $(VIEW_STAGE)
	$(call hashed_step,$(VIEWS),view_timing_$*,flow/handoff_timing.tcl $(VIEW_COMMON),HANDOFF_VIEWS=$(VIEWS) HANDOFF_CORNER=$* $(LAYOUT) flow/handoff_timing.tcl)

# layout with the SRAMs merged in
handoff-gds: gds
	$(call hashed_step,$(VIEWS),view_gds,$(BUILD)/gds.stamp,cp $(BUILD)/final.gds $(VIEWS)/$(TOP).gds)
