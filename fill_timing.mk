# Metal fill in extraction and timing

FILL_CHECKS := $(CHECKS)/fill

.PHONY: test-fill-extraction test-fill-extraction-bad

# a net beside a fill square gains capacitance, and the fill against a signal wire of the same shape
test-fill-extraction:
	@mkdir -p $(FILL_CHECKS)/extraction
	@echo "test-fill-extraction: small case on the technology LEF, log in $(FILL_CHECKS)/extraction/test.log"
	@CHECK_OUT=$(FILL_CHECKS)/extraction $(CHECK_LAYOUT) tests/cases/fill_extraction.tcl > $(FILL_CHECKS)/extraction/test.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|fill_extraction)" $(FILL_CHECKS)/extraction/test.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS fill_extraction" $(FILL_CHECKS)/extraction/test.log; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

# the same case with the fill squares far from the nets
test-fill-extraction-bad:
	@mkdir -p $(FILL_CHECKS)/extraction_bad
	@CHECK_OUT=$(FILL_CHECKS)/extraction_bad CHECK_FILL_PLACE=far $(CHECK_LAYOUT) tests/cases/fill_extraction.tcl \
	  > $(FILL_CHECKS)/extraction_bad/test.log 2>&1; \
	$(call expect_fail,$(FILL_CHECKS)/extraction_bad/test.log,FAIL fill_extraction:)

# final DEF with its metal fill
FILL_DEF ?= $(BUILD)/final.def
FILL_MODES := func shift
# name under which signoff/pending may list a miss of the check
FILL_VERDICT ?= check-fill-timing

.PHONY: fill-capacitance check-fill-timing check-fill-timing-bad fill-power fill-power-bad

# capacitance that the fill adds to each net, as figures
fill-capacitance: $(CHECK_STAGE)
	@mkdir -p $(FILL_CHECKS)/capacitance
	@echo "fill-capacitance: $(FILL_DEF) extracted with and without its fill, log in $(FILL_CHECKS)/capacitance/capacitance.log"
	@CHECK_DESIGN=$(FILL_DEF) CHECK_OUT=$(FILL_CHECKS)/capacitance $(CHECK_LAYOUT) scripts/checks/fill_capacitance.tcl \
	  > $(FILL_CHECKS)/capacitance/capacitance.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|fill_capacitance|Error)" $(FILL_CHECKS)/capacitance/capacitance.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS fill_capacitance" $(FILL_CHECKS)/capacitance/capacitance.log; then echo "$@: FAIL"; exit 1; fi

# slack and limits with the fill at every corner and mode, then the clock tree with the fill, one session each
check-fill-timing: $(CHECK_STAGE)
	@mkdir -p $(FILL_CHECKS)/timing
	@failed=""; \
	for mode in $(FILL_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(FILL_CHECKS)/timing/$${mode}_$$corner.log; \
	  echo "check-fill-timing: mode $$mode corner $$corner, log in $$log"; \
	  CHECK_DESIGN=$(FILL_DEF) CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SPEF_DIR=$(FILL_CHECKS)/timing $(CHECK_LAYOUT) scripts/checks/fill_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FIGURE|Error)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS fill_timing:" $$log; then failed="$$failed $$mode/$$corner"; fi; \
	done; done; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(FILL_CHECKS)/timing/clock_$$corner.log; \
	  echo "check-fill-timing: clock tree at corner $$corner, log in $$log"; \
	  CHECK_DESIGN=$(FILL_DEF) CHECK_CORNER=$$corner CHECK_PARASITICS=scripts/checks/fill_parasitics.tcl \
	    CHECK_SPEF_DIR=$(FILL_CHECKS)/timing $(CHECK_LAYOUT) scripts/checks/clock_tree.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FIGURE|Error)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS clock_tree:" $$log; then failed="$$failed clock/$$corner"; fi; \
	done; \
	$(call verdict,$(FILL_VERDICT))

# The same layout under a period cut by a sixth and a 0.3 ns slew limit must fail setup and slew, and without
# its FILLS section it must stop the check.
check-fill-timing-bad: $(CHECK_STAGE)
	@mkdir -p $(FILL_CHECKS)/timing_bad
	python3 tests/cases/check_fill_timing_bad.py constraints/func.sdc $(FILL_CHECKS)/timing_bad/func.sdc
	@CHECK_DESIGN=$(FILL_DEF) CHECK_SDC=$(FILL_CHECKS)/timing_bad/func.sdc CHECK_MODE=func CHECK_CORNER=slow \
	  CHECK_SPEF_DIR=$(FILL_CHECKS)/timing_bad $(CHECK_LAYOUT) scripts/checks/fill_timing.tcl \
	  > $(FILL_CHECKS)/timing_bad/constraints.log 2>&1; \
	for item in "FAIL mode func corner slow setup" "FAIL mode func corner slow max slew"; do \
	  grep -q "^$$item" $(FILL_CHECKS)/timing_bad/constraints.log || { tail -8 $(FILL_CHECKS)/timing_bad/constraints.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(FILL_CHECKS)/timing_bad/constraints.log,FAIL fill_timing:)
	@awk '/^FILLS /{skip = 1} !skip {print} /^END FILLS/{skip = 0}' $(FILL_DEF) > $(FILL_CHECKS)/timing_bad/nofill.def
	@CHECK_DESIGN=$(FILL_CHECKS)/timing_bad/nofill.def CHECK_MODE=func CHECK_CORNER=typ CHECK_SPEF_DIR=$(FILL_CHECKS)/timing_bad \
	  $(CHECK_LAYOUT) scripts/checks/fill_timing.tcl > $(FILL_CHECKS)/timing_bad/nofill.log 2>&1; status=$$?; \
	rm -f $(FILL_CHECKS)/timing_bad/nofill.def; \
	if [ $$status -ne 0 ] && grep -q "no metal fill" $(FILL_CHECKS)/timing_bad/nofill.log; then \
	  grep "no metal fill" $(FILL_CHECKS)/timing_bad/nofill.log; echo "$@: the layout without fill stopped the check as expected"; \
	else tail -5 $(FILL_CHECKS)/timing_bad/nofill.log; echo "$@: the layout without fill was timed"; exit 1; fi

# power of the workload with the fill grounded and without it, at the typical corner
# Sign-off's power reads the layout without its fill. This takes sign-off's activity of the workload onto both
# extractions and holds the filled power to the specification's limit of the level, from its limits file.
FILL_POWER_LIMIT_MW ?= $(shell python3 -c 'import sys, tomllib; print(next(goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "power_mw"))' signoff/$(TOP).limits.toml 2>/dev/null)
FILL_POWER_ACTIVITY ?= build/signoff/$(TOP)/activity/activity.tcl
FILL_POWER_OUT ?= $(FILL_CHECKS)/power

fill-power: $(CHECK_STAGE)
	@test -n "$(FILL_POWER_LIMIT_MW)" || { echo "fill-power: FAIL, no power_mw goal in signoff/$(TOP).limits.toml"; exit 1; }
	@mkdir -p $(FILL_POWER_OUT)
	@echo "fill-power: extraction of $(FILL_DEF), log in $(FILL_POWER_OUT)/spef.log"
	@CHECK_CORNER=typ CHECK_DESIGN=$(FILL_DEF) CHECK_PARASITICS=scripts/checks/fill_parasitics.tcl \
	  CHECK_SPEF_DIR=$(FILL_POWER_OUT) FILL_POWER_DIR=$(FILL_POWER_OUT) $(CHECK_LAYOUT) scripts/checks/fill_power_spef.tcl \
	  > $(FILL_POWER_OUT)/spef.log 2>&1 || { tail -5 $(FILL_POWER_OUT)/spef.log; echo "fill-power: FAIL, no extraction"; exit 1; }
	@for kind in unfilled filled; do \
	  echo "fill-power: power $$kind, log in $(FILL_POWER_OUT)/$$kind.log"; \
	  CHECK_DESIGN=$(FILL_DEF) CHECK_ACTIVITY=$(FILL_POWER_ACTIVITY) FILL_POWER_DIR=$(FILL_POWER_OUT) FILL_POWER_KIND=$$kind \
	    $(POWER_TIMER) scripts/checks/fill_power.tcl > $(FILL_POWER_OUT)/$$kind.log 2>&1 & \
	done; wait
	@status=0; for kind in unfilled filled; do \
	  total=$$(awk '$$1 == "Total" {print $$5 * 1000}' $(FILL_POWER_OUT)/$$kind.log); \
	  if [ -z "$$total" ]; then tail -5 $(FILL_POWER_OUT)/$$kind.log; echo "fill-power: FAIL, no total power for $$kind"; exit 1; fi; \
	  echo "FIGURE fill_power_$${kind}_mw $$total"; \
	  if [ $$kind = filled ] && awk -v p=$$total -v l=$(FILL_POWER_LIMIT_MW) 'BEGIN {exit !(p > l)}'; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "fill-power: FAIL, filled power over $(FILL_POWER_LIMIT_MW) mW"; exit 1; fi; \
	echo "fill-power: PASS, filled power within $(FILL_POWER_LIMIT_MW) mW"

# A limit 70 mW under the specification's, far below the power, must fail it.
FILL_POWER_BAD_MW = $(shell echo $$(( $(FILL_POWER_LIMIT_MW) - 70 )))
fill-power-bad: $(CHECK_STAGE)
	@if $(MAKE) --no-print-directory -o $(CHECK_STAGE) fill-power FILL_POWER_LIMIT_MW=$(FILL_POWER_BAD_MW) FILL_POWER_OUT=$(FILL_CHECKS)/power_bad \
	  > $(FILL_CHECKS)/power_bad.log 2>&1; then \
	  echo "$@: the check passed a limit of $(FILL_POWER_BAD_MW) mW"; exit 1; \
	elif grep -q "filled power over $(FILL_POWER_BAD_MW) mW" $(FILL_CHECKS)/power_bad.log; then \
	  grep "FIGURE\|FAIL" $(FILL_CHECKS)/power_bad.log; echo "$@: failed as expected"; \
	else \
	  tail -5 $(FILL_CHECKS)/power_bad.log; echo "$@: the check did not run to its verdict"; exit 1; \
	fi
