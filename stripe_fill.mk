# cpe_stripe fill checks

STRIPE_FILL := build/stripe_fill
STRIPE_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: check-fill-keepout check-fill-keepout-bad stripe-fill-density stripe-fill-density-bad stripe-fill-rules

handoff-checks: check-fill-keepout

handoff-checks-bad: check-fill-keepout-bad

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

# the fill tables of the kit's main deck on the whole stripe
STRIPE_FILL_TABLES := activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
stripe-fill-rules: gds
	@rm -rf $(STRIPE_FILL)/rules; mkdir -p $(STRIPE_FILL)/rules
	@echo "$@: tables $(STRIPE_FILL_TABLES), log in $(STRIPE_FILL)/rules.log"
	@python3 $(STRIPE_DRC) --path=$(abspath $(BUILD)/final.gds) --topcell=$(TOP) --run_dir=$(abspath $(STRIPE_FILL)/rules) \
	  $(addprefix --table=,$(STRIPE_FILL_TABLES)) --mp=1 --density_thr=4 > $(STRIPE_FILL)/rules.log 2>&1; status=$$?; \
	grep -E "Violated rules|No DRC violations" $(STRIPE_FILL)/rules.log; \
	if [ $$status -eq 0 ] && grep -q "No DRC violations detected" $(STRIPE_FILL)/rules.log; then echo "$@: PASS"; \
	else echo "$@: FAIL"; exit 1; fi
