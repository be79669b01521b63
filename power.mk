# Power by kind, unit and register group

POWER_SIGNOFF ?= build/signoff/cpe_stripe
POWER_OUT ?= build/power
POWER_TABLE := $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY := $(POWER_SIGNOFF)/activity/activity.tcl
POWER_BAD_CASES := header row total clock

.PHONY: power-report power-report-bad

# sign-off's power table and workload activity
power-report:
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_report.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_OUT)/report.txt

# Each damaged copy must stop the report with its own message: a renamed column, a cut row, a total raised by 1%
# and a flop without clock activity.
power-report-bad:
	@mkdir -p $(POWER_OUT)/bad
	python3 tests/cases/power_report_bad.py $(POWER_TABLE) $(POWER_ACTIVITY) $(POWER_OUT)/bad
	@failed=""; \
	for case in $(POWER_BAD_CASES); do \
	  folder=$(POWER_OUT)/bad/$$case; expected=$$(cat $$folder/expected); \
	  python3 scripts/power_report.py $$folder/instances.tsv $$folder/activity.tcl $$folder/report.txt \
	    > $$folder/report.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep "^FAIL power_report:" $$folder/report.log | grep -qF -- "$$expected"; then \
	    echo "$@: case $$case: $$(grep '^FAIL' $$folder/report.log | cut -c1-160)"; \
	  else \
	    tail -3 $$folder/report.log; echo "$@: case $$case did not fail with '$$expected'"; failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL on$$failed"; exit 1; fi; \
	echo "$@: every damaged input failed as expected"
