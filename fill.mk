# Metal fill of the pair

FILL := $(LEVEL_BUILD)/fill
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: pair-fill pair-fill-keepout-bad pair-fill-density

# fill the pair on every layer that has a density rule
pair-fill: pair-gds
	$(call hashed_step,$(FILL),pair_fill,flow/pair_fill.py $(PAIR)/pair_gds.stamp,klayout -zz -r flow/pair_fill.py \
	  -rd source=$(PAIR)/final.gds -rd output=$(PAIR)/final_filled.gds -rd work=$(FILL)/work -rd threads=4)

# fill beside each copy on five of its layers and beside a pin must fail the keep-out check, and TopMetal2 fill
# over a copy must pass it
pair-fill-keepout-bad: pair-gds
	@mkdir -p $(FILL)/keepout_bad
	python3 tests/cases/check_pair_fill_bad.py $(PAIR)/final.gds $(FILL)/keepout_bad/fill.gds
	@klayout -zz -r flow/pair_fill.py -rd source=$(PAIR)/final.gds -rd check=$(FILL)/keepout_bad/fill.gds \
	  > $(FILL)/keepout_bad/check.log 2>&1; \
	for item in "FAIL 1 shapes of fill on 1/22" "FAIL 1 shapes of fill on 5/22" "FAIL 1 shapes of fill on 10/22" \
	  "FAIL 1 shapes of fill on 30/22" "FAIL 1 shapes of fill on 126/22" "PASS 1 shapes of fill on 134/22"; do \
	  grep -q "^$$item " $(FILL)/keepout_bad/check.log || { tail -12 $(FILL)/keepout_bad/check.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(FILL)/keepout_bad/check.log,FAIL pair_fill:)

# run the kit's density rules on the filled pair, or on DENSITY_GDS
# The deck takes about half an hour on the pair. It passes only when it reports no violated rule.
DENSITY_GDS ?= $(PAIR)/final_filled.gds
pair-fill-density: pair-fill
	@rm -rf $(FILL)/density
	@echo "pair-fill-density: the kit's density rules on $(DENSITY_GDS), log in $(FILL)/density.log"
	@python3 $(KIT_DRC) --path=$(abspath $(DENSITY_GDS)) --topcell=$(PAIR_TOP) --run_dir=$(abspath $(FILL)/density) \
	  --density_only --density_thr=4 > $(FILL)/density.log 2>&1; status=$$?; \
	sed -n 's/^.*: Memory Usage ([0-9]*K) : //p' $(FILL)/density.log | grep -E "Density %|completed in"; \
	if [ $$status -eq 0 ] && grep -q "No DRC violations detected" $(FILL)/density.log; then echo "pair-fill-density: PASS"; \
	else grep "Violated rules" $(FILL)/density.log; echo "pair-fill-density: FAIL"; exit 1; fi

