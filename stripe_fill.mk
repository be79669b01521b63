# Fill checks of the block

STRIPE_FILL := $(LEVEL_BUILD)/stripe_fill
STRIPE_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: check-fill-keepout check-fill-keepout-bad stripe-fill-density stripe-fill-density-bad stripe-fill-rules stripe-fill-rules-bad \
	stripe-fill-clip stripe-fill-clip-bad

block-checks: check-fill-keepout

block-checks-bad: check-fill-keepout-bad

# fill of the streamed stripe against the pins, the SRAMs and the die's edges
check-fill-keepout: gds
	@mkdir -p $(CHECKS)/fill_keepout
	@echo "check-fill-keepout: $(BUILD)/final.gds, log in $(CHECKS)/fill_keepout/keepout.log"
	@python3 scripts/checks/fill_keepout.py $(BUILD)/final.gds --srams "$(MACROS)" > $(CHECKS)/fill_keepout/keepout.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE)" $(CHECKS)/fill_keepout/keepout.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS fill_keepout:" $(CHECKS)/fill_keepout/keepout.log; then failed=yes; else failed=""; fi; $(call verdict,check-fill-keepout)

# A copy with fill moved next to a pin, an SRAM and the die's edge, fill on TopMetal2 and none on Metal5: each
# fault must be found.
FILL_KEEPOUT_FAULTS := "FAIL Metal3 fill near pins" "FAIL Metal2 fill near SRAMs" "FAIL TopMetal1 fill at the die's edge" \
	"FAIL Activ fill at the die's edge" "FAIL GatPoly fill at the die's edge" "FAIL TopMetal2 fill" "FAIL Metal5 has no fill"
check-fill-keepout-bad: gds
	@mkdir -p $(CHECKS)/fill_keepout_bad
	python3 tests/cases/check_fill_keepout_bad.py $(BUILD)/final.gds $(CHECKS)/fill_keepout_bad/final.gds "$(MACROS)"
	@python3 scripts/checks/fill_keepout.py $(CHECKS)/fill_keepout_bad/final.gds --srams "$(MACROS)" \
	  > $(CHECKS)/fill_keepout_bad/keepout.log 2>&1; \
	rm -f $(CHECKS)/fill_keepout_bad/final.gds; \
	for item in $(FILL_KEEPOUT_FAULTS); do \
	  grep -q "^$$item" $(CHECKS)/fill_keepout_bad/keepout.log || { tail -8 $(CHECKS)/fill_keepout_bad/keepout.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(CHECKS)/fill_keepout_bad/keepout.log,FAIL fill_keepout:)

# the kit's density rules on a GDS of the stripe
# The stripe has no TopMetal2, which is the chip's, so TM2.c and TM2.d are the only rules that it may break. A run
# that does not reach the deck's density table fails.
# $(1) GDS, $(2) run folder; sets failed and rules
define stripe_density
	rm -rf $(2); mkdir -p $(2); \
	echo "$@: the kit's density rules on $(1), log in $(2).log"; \
	python3 $(STRIPE_DRC) --path=$(abspath $(1)) --topcell=$(TOP) --run_dir=$(abspath $(2)) --density_only --density_thr=4 \
	  > $(2).log 2>&1; \
	sed -n 's/^.*: Memory Usage ([0-9]*K) : //p' $(2).log | grep -E "Density %|completed in"; \
	rules=$$(sed -n "s/^.*Violated rules are : {\(.*\)}.*$$/\1/p" $(2).log | tr -d "'," ); \
	failed=""; \
	if ! grep -q "density table completed in" $(2).log; then failed="the deck did not reach its table"; \
	elif [ -z "$$rules" ] && ! grep -q "No DRC violations detected" $(2).log; then failed="no verdict in the deck's log"; fi; \
	for rule in $$rules; do \
	  case $$rule in TM2.c|TM2.d) echo "$@: $$rule broken, as the stripe has no TopMetal2";; *) failed="$$failed $$rule";; esac; \
	done
endef

stripe-fill-density: gds
	@mkdir -p $(STRIPE_FILL)
	@echo "$@: drawn and fill density, log in $(STRIPE_FILL)/figures.log"
	@python3 scripts/fill_density.py $(BUILD)/final.gds > $(STRIPE_FILL)/figures.log 2>&1 \
	  || { tail -5 $(STRIPE_FILL)/figures.log; echo "$@: FAIL, no density figures"; exit 1; }
	@sed -n '/^layer/,/^fill_density: done/p' $(STRIPE_FILL)/figures.log
	@$(call stripe_density,$(BUILD)/final.gds,$(STRIPE_FILL)/density); \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; echo "$@: PASS"

# The same rules on a copy without fill must fail, on Metal2's global density among others.
stripe-fill-density-bad: gds
	@mkdir -p $(STRIPE_FILL)
	python3 tests/cases/stripe_density_bad.py $(BUILD)/final.gds $(STRIPE_FILL)/unfilled.gds
	@$(call stripe_density,$(STRIPE_FILL)/unfilled.gds,$(STRIPE_FILL)/density_bad); \
	rm -f $(STRIPE_FILL)/unfilled.gds; \
	echo "$@: rules broken: $$rules"; \
	case " $$failed " in *" M2.j "*) echo "$@: failed as expected";; \
	  *) echo "$@: the deck did not fail on M2.j without fill"; exit 1;; esac

# the fill tables of the kit's main deck on a GDS of the stripe
# $(1) GDS, $(2) run folder; sets failed and rules
STRIPE_FILL_TABLES := activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
define stripe_fill_rules
	rm -rf $(2); mkdir -p $(2); \
	echo "$@: tables $(STRIPE_FILL_TABLES) on $(1), log in $(2).log"; \
	python3 $(STRIPE_DRC) --path=$(abspath $(1)) --topcell=$(TOP) --run_dir=$(abspath $(2)) \
	  $(addprefix --table=,$(STRIPE_FILL_TABLES)) --mp=1 --density_thr=4 > $(2).log 2>&1; \
	rules=$$(sed -n "s/^.*Violated rules are : {\(.*\)}.*$$/\1/p" $(2).log | tr -d "'," ); \
	failed=""; \
	if ! grep -q "tables '$(STRIPE_FILL_TABLES)' completed in" $(2).log; then failed="the deck did not run its tables"; \
	elif [ -n "$$rules" ]; then failed="$$rules"; \
	elif ! grep -q "No DRC violations detected" $(2).log; then failed="no verdict in the deck's log"; fi
endef

stripe-fill-rules: gds
	@mkdir -p $(STRIPE_FILL)
	@$(call stripe_fill_rules,$(BUILD)/final.gds,$(STRIPE_FILL)/rules); \
	if [ -n "$$failed" ]; then echo "$@: FAIL: $$failed"; exit 1; fi; echo "$@: PASS"

# A copy with a Metal2 fill shape 6 um wide and an Activ fill square 0.8 um wide must fail.
stripe-fill-rules-bad: gds
	@mkdir -p $(STRIPE_FILL)
	python3 tests/cases/stripe_fill_rules_bad.py $(BUILD)/final.gds $(STRIPE_FILL)/rules_bad.gds $(STRIPE_CLIP)
	@$(call stripe_fill_rules,$(STRIPE_FILL)/rules_bad.gds,$(STRIPE_FILL)/rules_bad); \
	rm -f $(STRIPE_FILL)/rules_bad.gds; \
	case " $$failed " in *" M2Fil.a2 "*) echo "$@: rules broken: $$failed"; echo "$@: failed as expected";; \
	  *) echo "$@: the deck did not find M2Fil.a2: $$failed"; exit 1;; esac

# The kit's whole deck, with its extra rules, on a clip of 400 x 400 um at the west edge that holds pins and two
# SRAMs' edges. Shapes cut at the clip's edges break rules there, so only markers 5 um or more inside the cut edges
# count.
# $(1) GDS, $(2) run folder; sets failed
STRIPE_CLIP := 0 2000 400 2400
define stripe_fill_clip
	rm -rf $(2); mkdir -p $(2); \
	python3 scripts/fill_clip.py clip $(1) $(2).gds --box $(STRIPE_CLIP) --name $(TOP)_clip; \
	echo "$@: the kit's deck with its extra rules on the clip, log in $(2).log"; \
	python3 $(STRIPE_DRC) --path=$(abspath $(2).gds) --topcell=$(TOP)_clip --run_dir=$(abspath $(2)) \
	  --no_density --mp=1 --density_thr=4 > $(2).log 2>&1; \
	failed=""; \
	if [ "$$(grep -c 'completed in' $(2).log)" != 2 ]; then failed="the deck did not run to its end"; \
	elif ! python3 scripts/fill_clip.py markers $(2)/*.lyrdb --box $(STRIPE_CLIP) --gds $(1) > $(2)_markers.log 2>&1; then \
	  failed="the markers were not read"; \
	else grep -E "^(RULE|FIGURE)" $(2)_markers.log; \
	  grep -q "^FIGURE fill_clip_markers_inside 0$$" $(2)_markers.log || failed="markers inside the clip"; fi
endef

stripe-fill-clip: gds
	@mkdir -p $(STRIPE_FILL)
	@$(call stripe_fill_clip,$(BUILD)/final.gds,$(STRIPE_FILL)/clip); \
	if [ -n "$$failed" ]; then echo "$@: FAIL: $$failed"; exit 1; fi; echo "$@: PASS"

# the clip of the copy of stripe-fill-rules-bad
stripe-fill-clip-bad: gds
	@mkdir -p $(STRIPE_FILL)
	python3 tests/cases/stripe_fill_rules_bad.py $(BUILD)/final.gds $(STRIPE_FILL)/clip_bad_source.gds $(STRIPE_CLIP)
	@$(call stripe_fill_clip,$(STRIPE_FILL)/clip_bad_source.gds,$(STRIPE_FILL)/clip_bad); \
	rm -f $(STRIPE_FILL)/clip_bad_source.gds; \
	for rule in M2Fil.a2 AFil.a1; do \
	  grep -Eq "^RULE $$rule inside [1-9]" $(STRIPE_FILL)/clip_bad_markers.log || { echo "$@: no $$rule marker inside the clip"; exit 1; }; \
	done; \
	if [ "$$failed" = "markers inside the clip" ]; then echo "$@: failed as expected"; else echo "$@: $$failed"; exit 1; fi
