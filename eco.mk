# Metal-only change of the released cpe_stripe layout, proven on the drill level cpe_stripe_eco

ECO_BUILD := build/eco
ECO_PATCH := eco/drill.patch
ECO_RTL := $(ECO_BUILD)/rtl
ECO_DIGESTS := runs/release_digests.txt
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef

# Spare types from the cluster mix in the flow settings. Synthesis maps registers without scan, so the scan
# flip-flop of the mix stands as its plain twin there.
SPARE_TYPES := $(shell python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	mix = re.search(r"set spare_mix \{([^}]*)\}", text); \
	words = mix.group(1).split() if mix else []; \
	print(",".join(sorted(set(w.replace("sdfrbpq", "dfrbpq") for w in words[0::2]))))' flow/settings.tcl 2>/dev/null)

.PHONY: eco-rtl eco-synth eco-spare-synth eco-cones eco-digest eco-digest-bad eco-bind eco-route eco-gds eco-layers \
	eco-check eco-density eco-layout

# run a step when the hash of its inputs changes: $(1) step, $(2) inputs, $(3) command
define eco_step
	@mkdir -p $(ECO_BUILD)
	@key=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_BUILD)/$(1).stamp ] && [ "$$(cat $(ECO_BUILD)/$(1).stamp)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(ECO_BUILD)/$(1).log"; \
	  ( $(3) ) > $(ECO_BUILD)/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/$(1).log; echo "$(1): failed"; exit 1; }; \
	  echo $$key > $(ECO_BUILD)/$(1).stamp; \
	  echo "$(1): done"; \
	fi
endef

# apply the change to a copy of the RTL and its build options, which stay as they are in rtl/
eco-rtl:
	@mkdir -p $(ECO_BUILD)
	@key=$$(cat $(ECO_PATCH) rtl/*.sv rtl/*.svh | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_BUILD)/rtl.stamp ] && [ "$$(cat $(ECO_BUILD)/rtl.stamp)" = "$$key" ]; then \
	  echo "eco-rtl: inputs unchanged"; \
	else \
	  rm -rf $(ECO_RTL) $(ECO_BUILD)/rtl.stamp; mkdir -p $(ECO_RTL); cp rtl/*.sv rtl/*.svh $(ECO_RTL)/; \
	  patch --quiet --no-backup-if-mismatch -p2 -d $(ECO_RTL) < $(ECO_PATCH) || { echo "eco-rtl: the patch does not apply"; exit 1; }; \
	  echo $$key > $(ECO_BUILD)/rtl.stamp; echo "eco-rtl: patched copy in $(ECO_RTL)"; \
	fi

# the patched RTL's own synthesis, which sign-off's equivalence compares with the changed layout
$(ECO_BUILD)/files.f: designs/cpe_stripe_eco.json
	@mkdir -p $(ECO_BUILD)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' $< > $@

eco-synth: eco-rtl $(ECO_BUILD)/files.f
	$(call eco_step,synth,tools/synth.tcl $(ECO_BUILD)/files.f $(ECO_BUILD)/rtl.stamp $(CONSTRAINTS),$(SYNTH) $(TOP) $(ECO_BUILD)/files.f constraints/func.sdc $(ECO_BUILD)/synth)

# the release RTL and the patched RTL synthesized onto the spare types alone, from which the changed cones are taken
eco-spare-synth: eco-rtl synth $(ECO_BUILD)/files.f
	@test -n "$(SPARE_TYPES)" || { echo "eco-spare-synth: no spare_mix in flow/settings.tcl"; exit 1; }
	$(call eco_step,spare_release,tools/synth_spare.tcl $(RTL_LIST) $(RTL_FILES) flow/settings.tcl constraints/func.sdc,$(SPARE_SYNTH) $(TOP) $(RTL_LIST) constraints/func.sdc $(ECO_BUILD)/spare_release $(SPARE_TYPES))
	$(call eco_step,spare_patched,tools/synth_spare.tcl $(ECO_BUILD)/files.f $(ECO_BUILD)/rtl.stamp flow/settings.tcl constraints/func.sdc,$(SPARE_SYNTH) $(TOP) $(ECO_BUILD)/files.f constraints/func.sdc $(ECO_BUILD)/spare_patched $(SPARE_TYPES))

# the cones that the change alters, counted by type and depth before any spare is bound
eco-cones: eco-spare-synth
	$(call eco_step,cones,scripts/eco/cones.py scripts/eco/netlist.py $(ECO_BUILD)/spare_release.stamp $(ECO_BUILD)/spare_patched.stamp,python3 scripts/eco/cones.py $(ECO_BUILD)/spare_release/synth.v $(ECO_BUILD)/spare_patched/synth.v --json $(ECO_BUILD)/cones.json --report $(ECO_BUILD)/cones.rpt)
	@sed -n '/^registers added/,/^cone inputs/p' $(ECO_BUILD)/cones.rpt

# The change starts from the layout that was released: the rebuilt DEF and GDS must match the digests of the
# release record, or the stage stops.
define eco_digest
	@test -f $(ECO_DIGESTS) || { echo "$@: no release digests in $(ECO_DIGESTS)"; exit 1; }
	@status=0; for kind in def gds; do \
	  want=$$(awk -v kind=$$kind '$$1 == kind {print $$2}' $(ECO_DIGESTS)); \
	  file=$(1).$$kind; have=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ -z "$$want" ]; then echo "$@: no $$kind digest in $(ECO_DIGESTS)"; status=1; \
	  elif [ "$$want" != "$$have" ]; then echo "$@: $$file differs from the released $$kind ($$have against $$want)"; status=1; \
	  else echo "$@: $$file matches the released $$kind"; fi; \
	done; exit $$status
endef

eco-digest: gds
	$(call eco_digest,$(BUILD)/final)

# The same comparison on a copy of the layout with one wire moved must fail.
eco-digest-bad: gds
	@mkdir -p $(ECO_BUILD)/digest_bad
	@python3 tests/cases/eco_digest_bad.py $(BUILD)/final.def $(ECO_BUILD)/digest_bad/final.def
	@cp $(BUILD)/final.gds $(ECO_BUILD)/digest_bad/final.gds
	@if $(MAKE) --no-print-directory eco-digest-copy ECO_DIGEST_COPY=$(ECO_BUILD)/digest_bad/final > $(ECO_BUILD)/digest_bad.log 2>&1; then \
	  cat $(ECO_BUILD)/digest_bad.log; echo "$@: the comparison passed a changed layout"; exit 1; \
	else grep "differs" $(ECO_BUILD)/digest_bad.log; echo "$@: failed as expected"; fi

eco-digest-copy:
	$(call eco_digest,$(ECO_DIGEST_COPY))

# bind the cones to free spares of the released layout, route the changed nets alone and splice them in
eco-bind: eco-digest eco-cones
	$(call eco_step,bind,scripts/eco/bind.py scripts/eco/defio.py $(ECO_BUILD)/cones.stamp $(BUILD)/gds.stamp,python3 scripts/eco/bind.py $(BUILD)/final.def $(ECO_BUILD)/spare_patched/synth.v $(ECO_BUILD)/cones.json --output $(ECO_BUILD)/bound.def --changed $(ECO_BUILD)/changed.txt --report $(ECO_BUILD)/bind.rpt)

eco-route: eco-bind
	$(call eco_step,route,scripts/eco/def_route.py flow/eco_route.tcl flow/settings.tcl $(ECO_BUILD)/bind.stamp, \
	  python3 scripts/eco/def_route.py scratch $(ECO_BUILD)/bound.def $(ECO_BUILD)/changed.txt $(ECO_BUILD)/scratch.def && \
	  ECO_SCRATCH=$(ECO_BUILD)/scratch.def ECO_ROUTED=$(ECO_BUILD)/scratch_routed.def ECO_DRC=$(ECO_BUILD)/scratch_drc.rpt \
	    ECO_ANTENNA=$(ECO_BUILD)/scratch_antenna.rpt $(LAYOUT) flow/eco_route.tcl && \
	  python3 scripts/eco/def_route.py splice $(ECO_BUILD)/bound.def $(ECO_BUILD)/scratch_routed.def $(ECO_BUILD)/changed.txt \
	    $(ECO_BUILD)/final.def --tech-lef $(TECH_LEF) && rm -f $(ECO_BUILD)/scratch.def $(ECO_BUILD)/scratch_routed.def)

# The change is metal-only: no instance was added, moved, resized or removed, and no clock net was rewired. Its
# wiring passes the router's rules, antennas and opens on the whole layout.
eco-check: eco-route
	@python3 scripts/eco/frozen.py $(BUILD)/final.def $(ECO_BUILD)/final.def > $(ECO_BUILD)/frozen.txt; status=$$?; \
	cat $(ECO_BUILD)/frozen.txt; exit $$status
	@python3 scripts/eco/frozen_except.py $(BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/changed.txt $(ECO_BUILD)/frozen.toml
	$(call eco_step,check,flow/eco_check.tcl $(ECO_BUILD)/route.stamp,ECO_CHECK_DEF=$(ECO_BUILD)/final.def ECO_CHECK_REPORT=$(ECO_BUILD)/check $(LAYOUT) flow/eco_check.tcl)
	@drc=$$(grep -c "^violation type" $(ECO_BUILD)/check.drc); antenna=$$(grep -o "Found [0-9]* net violations" $(ECO_BUILD)/check.log | grep -o "[0-9]*"); \
	faults=$$(sed -n 's/^eco_check: \([0-9]*\) wiring faults/\1/p' $(ECO_BUILD)/check.log); \
	echo "eco-check: $$drc router rule violations, $${antenna:-?} antenna violations, $${faults:-?} wiring faults"; \
	test "$$drc" = 0 && test "$$antenna" = 0 && test "$$faults" = 0 || { echo "eco-check: FAIL"; exit 1; }

# stream the changed layout as the release is streamed, and compare each layer with the release's
eco-gds: eco-check
	$(call eco_step,gds,flow/gds.py flow/stripe_fill.py $(ECO_BUILD)/route.stamp,klayout -zz -r flow/gds.py -rd design=$(ECO_BUILD)/final.def -rd output=$(ECO_BUILD)/final.gds \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(GDS_MAP) -rd allowed_empty="RM_IHPSG13_[12]P_BITKIT_16x2_" \
	  -rd front_fill=flow/stripe_fill.py -rd sram_cells="$(MACROS)" -rd sram_clearance=1.0 -rd threads=4)

ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
eco-layers: eco-gds
	$(call eco_step,layers,scripts/eco/compare_layers.py $(ECO_BUILD)/gds.stamp,klayout -b -r scripts/eco/compare_layers.py -rd release=$(BUILD)/final.gds \
	  -rd change=$(ECO_BUILD)/final.gds -rd layer_map=$(GDS_MAP) -rd report=$(ECO_BUILD)/layers.txt -rd allowed="$(ECO_LAYERS)")
	@tail -3 $(ECO_BUILD)/layers.txt

# the kit's density rules on the changed layout, whose fill lost what lay beside the new wiring
eco-density: eco-gds
	@mkdir -p $(ECO_BUILD)/density
	@key=$$(cat $(ECO_BUILD)/gds.stamp | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_BUILD)/density.stamp ] && [ "$$(cat $(ECO_BUILD)/density.stamp)" = "$$key" ]; then \
	  echo "eco-density: inputs unchanged"; exit 0; fi; \
	python3 scripts/fill_density.py $(ECO_BUILD)/final.gds > $(ECO_BUILD)/density/figures.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/density/figures.log; echo "$@: FAIL, no density figures"; exit 1; }; \
	sed -n '/^layer/,/^fill_density: done/p' $(ECO_BUILD)/density/figures.log; \
	$(call stripe_density,$(ECO_BUILD)/final.gds,$(ECO_BUILD)/density/density); \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; echo $$key > $(ECO_BUILD)/density.stamp; echo "$@: PASS"

eco-layout: eco-synth eco-layers eco-density

# The freeze check on a copy of the change with one cell moved by a site must fail.
eco-frozen-bad: eco-route
	@python3 tests/cases/eco_frozen_bad.py $(ECO_BUILD)/final.def $(ECO_BUILD)/frozen_bad.def
	@if python3 scripts/eco/frozen.py $(BUILD)/final.def $(ECO_BUILD)/frozen_bad.def > $(ECO_BUILD)/frozen_bad.log 2>&1; then \
	  cat $(ECO_BUILD)/frozen_bad.log; echo "$@: the check passed a moved cell"; rm -f $(ECO_BUILD)/frozen_bad.def; exit 1; \
	else grep FAIL $(ECO_BUILD)/frozen_bad.log; echo "$@: failed as expected"; rm -f $(ECO_BUILD)/frozen_bad.def; fi

# the clock tree and the timing with the fill, on the changed layout, as for the release
eco-timing-checks: eco-layout
	@CHECK_DESIGN=$(ECO_BUILD)/final.def $(MAKE) --no-print-directory -o eco check-clock CHECKS=$(ECO_BUILD)/checks
	@$(MAKE) --no-print-directory -o eco check-fill-timing FILL_DEF=$(ECO_BUILD)/final.def FILL_CHECKS=$(ECO_BUILD)/checks/fill \
	  FILL_VERDICT=eco-check-fill-timing

eco-checks: eco-layout eco-digest-bad eco-frozen-bad eco-timing-checks

# picture of the drill: the spares that it used and its new wiring
eco-picture: eco-route
	ECO_BUILD=$(ECO_BUILD) $(PICTURE) -gui flow/picture_eco.tcl
