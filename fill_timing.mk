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
