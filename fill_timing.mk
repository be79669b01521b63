# Metal fill in extraction and timing

FILL_CHECKS := build/checks/fill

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

# the stand-in for a filled final DEF until the ECO stage writes one
FILL_DEF ?= $(BUILD)/final.def
FILL_MODES := func shift

.PHONY: fill-capacitance

# capacitance that the fill adds to each net, as figures
fill-capacitance: $(CHECK_STAGE)
	@mkdir -p $(FILL_CHECKS)/capacitance
	@echo "fill-capacitance: $(FILL_DEF) extracted with and without its fill, log in $(FILL_CHECKS)/capacitance/capacitance.log"
	@CHECK_DESIGN=$(FILL_DEF) CHECK_OUT=$(FILL_CHECKS)/capacitance $(CHECK_LAYOUT) scripts/checks/fill_capacitance.tcl \
	  > $(FILL_CHECKS)/capacitance/capacitance.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|fill_capacitance|Error)" $(FILL_CHECKS)/capacitance/capacitance.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS fill_capacitance" $(FILL_CHECKS)/capacitance/capacitance.log; then echo "$@: FAIL"; exit 1; fi
