# Power by kind, unit and register group

POWER_SIGNOFF ?= build/signoff/cpe_stripe
POWER_OUT ?= build/power
POWER_TABLE := $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY := $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST := $(POWER_SIGNOFF)/layout/final.v
POWER_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_BAD_CASES := header row total clock repeat table netlist twice cell pin loop driver liberty

.PHONY: power-report power-report-bad

# sign-off's power table, workload activity and layout netlist
power-report:
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_report.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_NETLIST) $(POWER_OUT)/report.txt \
	  --liberty $(POWER_LIBERTY)

# Each damaged copy must stop the report with its own message: a renamed column, a cut row, a total raised by 1%,
# a flop without clock activity, a row listed twice, a row or a netlist instance taken out, an instance written
# twice, another cell or an unknown pin in the netlist, a combinational loop, a net with two drivers and a Liberty
# view cut in half.
power-report-bad:
	@mkdir -p $(POWER_OUT)/bad
	python3 tests/cases/power_report_bad.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_NETLIST) $(POWER_OUT)/bad \
	  $(POWER_LIBERTY)
	@failed=""; \
	for case in $(POWER_BAD_CASES); do \
	  folder=$(POWER_OUT)/bad/$$case; expected=$$(cat $$folder/expected); \
	  python3 scripts/power_report.py $$folder/instances.tsv $$folder/activity.tcl $$folder/final.v \
	    $$folder/report.txt --liberty $$(cat $$folder/liberty) > $$folder/report.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep "^FAIL power_report:" $$folder/report.log | grep -qF -- "$$expected"; then \
	    echo "$@: case $$case: $$(grep '^FAIL' $$folder/report.log | cut -c1-160)"; \
	  else \
	    tail -3 $$folder/report.log; echo "$@: case $$case did not fail with '$$expected'"; failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL on$$failed"; exit 1; fi; \
	echo "$@: every damaged input failed as expected"
