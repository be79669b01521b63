# Power by kind, unit and register group

POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_OUT ?= $(LEVEL_BUILD)/power
POWER_TABLE := $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY := $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST := $(POWER_SIGNOFF)/layout/final.v
POWER_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_BAD_CASES := header row total clock repeat table netlist twice cell master pin loop driver liberty

.PHONY: power-report power-report-bad power-report-units power-report-units-bad

# sign-off's power table, workload activity and layout netlist
power-report:
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_report.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_NETLIST) $(POWER_OUT)/report.txt \
	  --liberty $(POWER_LIBERTY)

# Each damaged copy must stop the report with its own message: a renamed column, a cut row, a total raised by 1%,
# a flop without clock activity, a row listed twice, a row or a netlist instance taken out, an instance written
# twice, another cell, a cell or a pin that no Liberty view has, a combinational loop, a net with two drivers and a
# Liberty view cut in half.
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

# A small netlist whose logic cells each have a known unit: one by its name, one by its input cone, one shared
# between two units, one between two MAC column groups and one that reaches no register.
POWER_UNITS := tests/cases/power_units
power_units_run = python3 scripts/power_report.py $(1).tsv $(POWER_UNITS)_activity.tcl $(1).v \
	$(POWER_OUT)/$(2)/report.txt --liberty $(firstword $(POWER_LIBERTY)) > $(POWER_OUT)/$(2)/report.log
power_units_compare = awk 'NR == FNR { want[$$1] = $$2; next } /^Power by unit/ { table = 1 } /^Unattributed/ { table = 0 } \
	table && ($$1 in want) { got[$$1] = $$(NF - 3) } \
	END { for (row in want) if (got[row] != want[row]) { print "power-report-units: " row " has " got[row] " logic cells, expected " want[row]; wrong = 1 } exit wrong }' \
	$(POWER_UNITS)_expected.txt $(POWER_OUT)/$(1)/report.txt

power-report-units:
	@mkdir -p $(POWER_OUT)/units
	$(call power_units_run,$(POWER_UNITS),units)
	@$(call power_units_compare,units) && echo "$@: every logic cell in its expected row"

# Naming the shared cell inside u_egress must move it there, and the comparison must fail.
power-report-units-bad:
	@mkdir -p $(POWER_OUT)/units_bad
	sed 's/ _2_ / \\u_egress.nand /' $(POWER_UNITS).v > $(POWER_OUT)/units_bad/renamed.v
	sed 's/^_2_\t/u_egress.nand\t/' $(POWER_UNITS).tsv > $(POWER_OUT)/units_bad/renamed.tsv
	$(call power_units_run,$(POWER_OUT)/units_bad/renamed,units_bad)
	@if $(call power_units_compare,units_bad); then echo "$@: FAIL, the renamed cell kept its row"; exit 1; fi; \
	echo "$@: the renamed cell left the shared row, as it must"
