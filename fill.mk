# cpe_pair metal fill

FILL := build/fill
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: pair-fill pair-fill-density

# fill the pair on every layer that has a density rule
pair-fill: pair-gds
	$(call hashed_step,$(FILL),pair_fill,flow/pair_fill.py $(PAIR)/pair_gds.stamp,klayout -zz -r flow/pair_fill.py \
	  -rd source=$(PAIR)/final.gds -rd output=$(PAIR)/final_filled.gds -rd work=$(FILL)/work -rd threads=4)

# run the kit's density rules on the filled pair, or on DENSITY_GDS
# The deck takes about half an hour on the pair. It passes only when it reports no violated rule.
DENSITY_GDS ?= $(PAIR)/final_filled.gds
pair-fill-density: pair-fill
	@rm -rf $(FILL)/density
	@echo "pair-fill-density: the kit's density rules on $(DENSITY_GDS), log in $(FILL)/density.log"
	@python3 $(KIT_DRC) --path=$(abspath $(DENSITY_GDS)) --topcell=cpe_pair --run_dir=$(abspath $(FILL)/density) \
	  --density_only --density_thr=4 > $(FILL)/density.log 2>&1; status=$$?; \
	sed -n 's/^.*: Memory Usage ([0-9]*K) : //p' $(FILL)/density.log | grep -E "Density %|completed in"; \
	if [ $$status -eq 0 ] && grep -q "No DRC violations detected" $(FILL)/density.log; then echo "pair-fill-density: PASS"; \
	else grep "Violated rules" $(FILL)/density.log; echo "pair-fill-density: FAIL"; exit 1; fi

