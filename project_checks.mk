# Project checks of the routed block

include tools/checks.mk

CHECKS := $(LEVEL_BUILD)/checks
CHECK_STAGE ?= eco
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_CORNERS := slow typ fast

# Scripts that are given no folder write under the level's check folder.
export CHECK_DIR := $(CHECKS)

# the block's module name for the benches of the netlist
SIM_DEFINES := +define+CPE_STRIPE_TOP=$(TOP)

# hand-off views and the pair
CHECK_VIEW_DIR ?= $(LEVEL_BUILD)/views
CHECK_BLOCK_LEF ?= $(CHECK_VIEW_DIR)/$(TOP).lef
CHECK_PAIR_DEF ?= $(LEVEL_BUILD)/pair/final.def
CHECK_PAIR_GDS ?= $(LEVEL_BUILD)/pair/final.gds
CHECK_CURRENT_DIR ?= build/signoff/$(TOP)/ir
CHECK_CURRENT_DEF ?= $(BUILD)/final.def

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: project-checks project-checks-bad block-checks block-checks-bad handoff-checks handoff-checks-bad \
	check-scan check-scan-bad check-reset check-reset-bad check-clock check-clock-bad check-utilization check-utilization-bad \
	check-spares check-spares-bad \
	check-liberty check-liberty-bad check-current check-current-bad check-current-pair check-pair check-pair-bad check-topmetal2 check-topmetal2-bad check-halo check-halo-bad

project-checks: block-checks handoff-checks power-report power-report-units

project-checks-bad: block-checks-bad handoff-checks-bad power-report-bad power-report-units-bad

block-checks: check-scan check-reset check-clock check-utilization check-spares test-fill-extraction check-fill-timing fill-capacitance

block-checks-bad: check-scan-bad check-reset-bad check-clock-bad check-utilization-bad check-spares-bad test-fill-extraction-bad check-fill-timing-bad

handoff-checks: check-liberty check-current check-current-pair check-pair check-topmetal2 check-halo check-seam stripe-fill-density

handoff-checks-bad: check-liberty-bad check-current-bad check-pair-bad check-topmetal2-bad check-halo-bad check-seam-bad \
	pair-fill-keepout-bad stripe-fill-density-bad

# A miss of the project's own check passes CI only while signoff/pending lists it under the check's name, and a
# listed check that passes fails, so that no row outlives its miss. The derivative's rows take the suffix -l4, so
# that a miss of one macro is not read as a miss of the other.
PENDING_SUFFIX := $(if $(filter cpe_stripe_l4,$(LEVEL)),-l4)
# $(1) check name
define verdict
	row=$$(grep -E "^$(1)$(PENDING_SUFFIX)[[:space:]]" signoff/pending 2>/dev/null); \
	if [ -n "$$failed" ]; then \
	  if [ -n "$$row" ]; then echo "$(1): FAIL, listed in signoff/pending: $$row"; else echo "$(1): FAIL"; exit 1; fi; \
	elif [ -n "$$row" ]; then echo "$(1): PASS, but signoff/pending still lists it: remove the row"; exit 1; \
	else echo "$(1): PASS"; fi
endef

# A bad-input target passes only when the check reached its verdict and that verdict is FAIL.
# $(1) log, $(2) line that the failing verdict must print
define expect_fail
	if grep -q "^$(2)" $(1); then grep "^FAIL" $(1) | head -12; echo "$@: failed as expected"; \
	else tail -8 $(1); echo "$@: the check did not fail on its bad input"; exit 1; fi
endef

# trace the chains in the netlist, then shift a pattern through all of them
check-scan: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/scan
	python3 scripts/checks/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECKS)/scan/chains.f
	@echo "check-scan: shift simulation, log in $(CHECKS)/scan/shift.log"
	@$(CHECK_SIM) scan_shift_tb $(SIM_DEFINES) $(CELL_MODELS) $(CHECK_NETLIST) scripts/checks/scan_shift_tb.sv \
	  $$(cat $(CHECKS)/scan/chains.f) > $(CHECKS)/scan/shift.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR)" $(CHECKS)/scan/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS scan_shift:" $(CHECKS)/scan/shift.log; then failed=yes; else failed=""; fi; $(call verdict,check-scan)

# One chain cut in a copy of the netlist: the trace and the shift, with the lengths of the intact netlist, both fail.
check-scan-bad: check-scan
	@mkdir -p $(CHECKS)/scan_bad
	python3 tests/cases/check_scan_bad.py $(CHECK_NETLIST) $(CHECKS)/scan_bad/cut.v
	@python3 scripts/checks/scan_chains.py $(CHECKS)/scan_bad/cut.v > $(CHECKS)/scan_bad/trace.log 2>&1; \
	$(call expect_fail,$(CHECKS)/scan_bad/trace.log,FAIL scan_chains:)
	@$(CHECK_SIM) scan_shift_tb $(SIM_DEFINES) $(CELL_MODELS) $(CHECKS)/scan_bad/cut.v scripts/checks/scan_shift_tb.sv \
	  $$(cat $(CHECKS)/scan/chains.f) > $(CHECKS)/scan_bad/shift.log 2>&1; \
	$(call expect_fail,$(CHECKS)/scan_bad/shift.log,FAIL scan_shift:)

# start every register unknown, reset for the minimum length, and look for unknown control outputs
check-reset: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/reset
	@echo "check-reset: four-state reset simulation, log in $(CHECKS)/reset/reset.log"
	@$(CHECK_SIM) reset_x_tb $(SIM_DEFINES) $(CELL_MODELS) $(CHECK_NETLIST) scripts/checks/reset_x_tb.sv \
	  > $(CHECKS)/reset/reset.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|reset_x)" $(CHECKS)/reset/reset.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS reset_x:" $(CHECKS)/reset/reset.log; then failed=yes; else failed=""; fi; $(call verdict,check-reset)

# the register of m_axis_tvalid out of reset in a copy of the netlist
check-reset-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/reset_bad
	python3 tests/cases/check_reset_bad.py $(CHECK_NETLIST) $(CHECKS)/reset_bad/netlist.v
	@$(CHECK_SIM) reset_x_tb $(SIM_DEFINES) $(CELL_MODELS) $(CHECKS)/reset_bad/netlist.v scripts/checks/reset_x_tb.sv \
	  > $(CHECKS)/reset_bad/reset.log 2>&1; \
	$(call expect_fail,$(CHECKS)/reset_bad/reset.log,FAIL reset_x:)

# insertion delay, skew and port spread, one session a corner
check-clock: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/clock
	@failed=""; for corner in $(CHECK_CORNERS); do \
	  echo "check-clock: corner $$corner, log in $(CHECKS)/clock/$$corner.log"; \
	  CHECK_CORNER=$$corner $(CHECK_LAYOUT) scripts/checks/clock_tree.tcl > $(CHECKS)/clock/$$corner.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|FIGURE|clock_tree)" $(CHECKS)/clock/$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS clock_tree:" $(CHECKS)/clock/$$corner.log; then failed="$$failed $$corner"; fi; \
	done; \
	$(call verdict,check-clock)

# Limits far below the tree's figures: insertion delay, skew and port spread must each fail.
check-clock-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/clock_bad
	@CHECK_CORNER=slow CHECK_TARGETS=tests/cases/check_clock_bad.tcl $(CHECK_LAYOUT) scripts/checks/clock_tree.tcl \
	  > $(CHECKS)/clock_bad/slow.log 2>&1; \
	for item in "FAIL corner slow insertion" "FAIL corner slow skew" "FAIL corner slow west and east"; do \
	  grep -q "^$$item" $(CHECKS)/clock_bad/slow.log || { tail -8 $(CHECKS)/clock_bad/slow.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(CHECKS)/clock_bad/slow.log,FAIL clock_tree:)

# cells and macros over the core of the final DEF
check-utilization: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/utilization
	@$(CHECK_LAYOUT) scripts/checks/utilization.tcl > $(CHECKS)/utilization/utilization.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|utilization)" $(CHECKS)/utilization/utilization.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS utilization" $(CHECKS)/utilization/utilization.log; then failed=yes; else failed=""; fi; $(call verdict,check-utilization)

# a copy of the DEF with the die and the rows a fifth wider
check-utilization-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/utilization_bad
	python3 tests/cases/check_utilization_bad.py $(BUILD)/final.def $(CHECKS)/utilization_bad/final.def
	@CHECK_DESIGN=$(CHECKS)/utilization_bad/final.def $(CHECK_LAYOUT) scripts/checks/utilization.tcl \
	  > $(CHECKS)/utilization_bad/utilization.log 2>&1; \
	$(call expect_fail,$(CHECKS)/utilization_bad/utilization.log,FAIL utilization)

# complete, tied and stitched spare clusters, and the placed cell farthest from one
check-spares: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/spares
	@$(CHECK_LAYOUT) scripts/checks/spares.tcl > $(CHECKS)/spares/spares.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|spares)" $(CHECKS)/spares/spares.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS spares:" $(CHECKS)/spares/spares.log; then failed=yes; else failed=""; fi; $(call verdict,check-spares)

# a copy of the DEF with a spare gate's input open, a spare cell removed and a spare flop taken off its chain
check-spares-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/spares_bad
	python3 tests/cases/check_spares_bad.py $(BUILD)/final.def $(CHECKS)/spares_bad/final.def
	@CHECK_DESIGN=$(CHECKS)/spares_bad/final.def $(CHECK_LAYOUT) scripts/checks/spares.tcl \
	  > $(CHECKS)/spares_bad/spares.log 2>&1; \
	for item in "FAIL spare_.* input A is not tied low" "FAIL spare_.* holds 0 sg13g2_xor2_1" "FAIL spare_.* is on no scan chain"; do \
	  grep -q "^$$item" $(CHECKS)/spares_bad/spares.log || { tail -8 $(CHECKS)/spares_bad/spares.log; echo "$@: no '$$item'"; exit 1; }; \
	done; \
	$(call expect_fail,$(CHECKS)/spares_bad/spares.log,FAIL spares:)

# each timing view against flat timing of the routed block at every port, one session a side and corner, both on
# the corner's own parasitics
check-liberty: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/liberty
	@failed=""; for corner in $(CHECK_CORNERS); do \
	  view=$(CHECK_VIEW_DIR)/$(TOP)_$$corner.lib; \
	  echo "check-liberty: corner $$corner, $$view against the routed block"; \
	  CHECK_CORNER=$$corner CHECK_SPEF=$(CHECK_VIEW_DIR)/$(TOP)_$$corner.spef CHECK_OUTPUT=$(CHECKS)/liberty/flat_$$corner.tsv \
	    $(CHECK_LAYOUT) scripts/checks/port_timing.tcl \
	    > $(CHECKS)/liberty/flat_$$corner.log 2>&1 \
	  && CHECK_CORNER=$$corner CHECK_VIEW=$$view CHECK_PORTS=$(CHECKS)/liberty/flat_$$corner.tsv CHECK_OUTPUT=$(CHECKS)/liberty/view_$$corner.tsv \
	    $(CHECK_LAYOUT) scripts/checks/port_timing.tcl > $(CHECKS)/liberty/view_$$corner.log 2>&1 \
	  && python3 scripts/checks/compare_ports.py $(CHECKS)/liberty/flat_$$corner.tsv $(CHECKS)/liberty/view_$$corner.tsv --corner $$corner \
	    > $(CHECKS)/liberty/compare_$$corner.log 2>&1; status=$$?; \
	  cat $(CHECKS)/liberty/compare_$$corner.log 2>/dev/null | grep -E "^(PASS|FAIL|FIGURE|compare_ports)"; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS compare_ports:" $(CHECKS)/liberty/compare_$$corner.log; then \
	    grep -h -m1 "^Error" $(CHECKS)/liberty/flat_$$corner.log $(CHECKS)/liberty/view_$$corner.log 2>/dev/null; failed="$$failed $$corner"; fi; \
	done; \
	$(call verdict,check-liberty)

# the slow view with m_axis_tvalid 100 ps late
check-liberty-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/liberty_bad
	python3 tests/cases/check_liberty_bad.py $(CHECK_VIEW_DIR)/$(TOP)_slow.lib $(CHECKS)/liberty_bad/$(TOP)_slow.lib
	@CHECK_CORNER=slow CHECK_SPEF=$(CHECK_VIEW_DIR)/$(TOP)_slow.spef CHECK_OUTPUT=$(CHECKS)/liberty_bad/flat_slow.tsv \
	  $(CHECK_LAYOUT) scripts/checks/port_timing.tcl \
	  > $(CHECKS)/liberty_bad/flat_slow.log 2>&1 \
	&& CHECK_CORNER=slow CHECK_VIEW=$(CHECKS)/liberty_bad/$(TOP)_slow.lib CHECK_PORTS=$(CHECKS)/liberty_bad/flat_slow.tsv \
	  CHECK_OUTPUT=$(CHECKS)/liberty_bad/view_slow.tsv $(CHECK_LAYOUT) scripts/checks/port_timing.tcl > $(CHECKS)/liberty_bad/view_slow.log 2>&1; \
	python3 scripts/checks/compare_ports.py $(CHECKS)/liberty_bad/flat_slow.tsv $(CHECKS)/liberty_bad/view_slow.tsv --corner slow \
	  > $(CHECKS)/liberty_bad/compare.log 2>&1; \
	grep -q "^FAIL m_axis_tvalid" $(CHECKS)/liberty_bad/compare.log || { tail -5 $(CHECKS)/liberty_bad/compare.log; echo "$@: m_axis_tvalid not found late"; exit 1; }; \
	$(call expect_fail,$(CHECKS)/liberty_bad/compare.log,FAIL compare_ports:)

# current density of every segment of the sign-off run's current files, on the layout that the run read
check-current: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/current
	@CHECK_DESIGN=$(CHECK_CURRENT_DEF) CHECK_CURRENT_DIR=$(CHECK_CURRENT_DIR) $(CHECK_LAYOUT) scripts/checks/current_density.tcl \
	  > $(CHECKS)/current/current.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|current_density)" $(CHECKS)/current/current.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS current_density:" $(CHECKS)/current/current.log; then failed=yes; else failed=""; fi; $(call verdict,check-current)

# current density of the pair's TopMetal2 grid, its vias and the copies' TopMetal1 pins, from the pair's sign-off run
CHECK_PAIR_CURRENT_DIR ?= build/signoff/$(PAIR_TOP)/ir
check-current-pair:
	@mkdir -p $(CHECKS)/current_pair
	@CHECK_DESIGN=$(CHECK_PAIR_DEF) CHECK_CURRENT_DIR=$(CHECK_PAIR_CURRENT_DIR) CHECK_BLOCK_LEFS=$(CHECK_BLOCK_LEF) \
	  $(CHECK_LAYOUT) scripts/checks/current_density.tcl > $(CHECKS)/current_pair/current.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FIGURE|current_density)" $(CHECKS)/current_pair/current.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS current_density:" $(CHECKS)/current_pair/current.log; then failed=yes; else failed=""; fi; $(call verdict,check-current-pair)

# Current files on the real grid: small currents on a strap, a rail, a via, a cell finger and an SRAM pin pass, one
# amp on a TopMetal1 strap fails, and a wire and a via that lie on no VDD metal fail as unmatched.
check-current-bad: $(CHECK_STAGE)
	@mkdir -p $(CHECKS)/current_bad
	@CHECK_DESIGN=$(CHECK_CURRENT_DEF) CHECK_CURRENT_CASES=$(CHECKS)/current_bad $(CHECK_LAYOUT) tests/cases/check_current_bad.tcl \
	  > $(CHECKS)/current_bad/cases.log 2>&1 || { tail -5 $(CHECKS)/current_bad/cases.log; echo "$@: no current files"; exit 1; }
	@CHECK_DESIGN=$(CHECK_CURRENT_DEF) CHECK_NETS=VDD CHECK_CURRENT_DIR=$(CHECKS)/current_bad/good $(CHECK_LAYOUT) scripts/checks/current_density.tcl \
	  > $(CHECKS)/current_bad/good.log 2>&1 || { grep -E "^FAIL" $(CHECKS)/current_bad/good.log; echo "$@: the check failed the small currents"; exit 1; }
	@grep -q "^FIGURE current_density_VDD_segments 6$$" $(CHECKS)/current_bad/good.log \
	  || { tail -5 $(CHECKS)/current_bad/good.log; echo "$@: the good case was not read whole"; exit 1; }
	@CHECK_DESIGN=$(CHECK_CURRENT_DEF) CHECK_NETS=VDD CHECK_CURRENT_DIR=$(CHECKS)/current_bad/bad $(CHECK_LAYOUT) scripts/checks/current_density.tcl \
	  > $(CHECKS)/current_bad/bad.log 2>&1; \
	grep -q "^FAIL VDD TopMetal1 on special wires" $(CHECKS)/current_bad/bad.log || { tail -5 $(CHECKS)/current_bad/bad.log; echo "$@: the strap was not found over its limit"; exit 1; }; \
	$(call expect_fail,$(CHECKS)/current_bad/bad.log,FAIL current_density:)
	@CHECK_DESIGN=$(CHECK_CURRENT_DEF) CHECK_NETS=VDD CHECK_CURRENT_DIR=$(CHECKS)/current_bad/stray $(CHECK_LAYOUT) scripts/checks/current_density.tcl \
	  > $(CHECKS)/current_bad/stray.log 2>&1; \
	grep -q "^FIGURE current_density_VDD_unmatched 2$$" $(CHECKS)/current_bad/stray.log || { tail -5 $(CHECKS)/current_bad/stray.log; echo "$@: not exactly the wire and the via unmatched"; exit 1; }; \
	$(call expect_fail,$(CHECKS)/current_bad/stray.log,FAIL current_density:)

# the two copies abut and every halo pin meets its partner without routing
check-pair:
	@mkdir -p $(CHECKS)/pair
	@CHECK_PAIR_DEF=$(CHECK_PAIR_DEF) CHECK_BLOCK_LEF=$(CHECK_BLOCK_LEF) $(CHECK_LAYOUT) scripts/checks/pair_abutment.tcl \
	  > $(CHECKS)/pair/pair.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|pair_abutment)" $(CHECKS)/pair/pair.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS pair_abutment:" $(CHECKS)/pair/pair.log; then failed=yes; else failed=""; fi; $(call verdict,check-pair)

# the east copy one track off
check-pair-bad:
	@mkdir -p $(CHECKS)/pair_bad
	@CHECK_DAMAGE=tests/cases/check_pair_bad.tcl CHECK_PAIR_DEF=$(CHECK_PAIR_DEF) CHECK_BLOCK_LEF=$(CHECK_BLOCK_LEF) \
	  $(CHECK_LAYOUT) scripts/checks/pair_abutment.tcl > $(CHECKS)/pair_bad/pair.log 2>&1; \
	grep -q "damaging the pair" $(CHECKS)/pair_bad/pair.log || { tail -3 $(CHECKS)/pair_bad/pair.log; echo "$@: the pair was not read"; exit 1; }; \
	$(call expect_fail,$(CHECKS)/pair_bad/pair.log,FAIL pair_abutment:)

# TopMetal2 spacing beside wide lines in the pair
check-topmetal2:
	@mkdir -p $(CHECKS)/topmetal2
	@python3 scripts/checks/topmetal2_spacing.py $(CHECK_PAIR_GDS) --expect-shapes > $(CHECKS)/topmetal2/spacing.log 2>&1; status=$$?; \
	cat $(CHECKS)/topmetal2/spacing.log; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS topmetal2_spacing:" $(CHECKS)/topmetal2/spacing.log; then failed=yes; else failed=""; fi; $(call verdict,check-topmetal2)

# four pairs of lines, of which only one breaks the rule
check-topmetal2-bad:
	@mkdir -p $(CHECKS)/topmetal2_bad
	python3 tests/cases/check_topmetal2_bad.py $(CHECKS)/topmetal2_bad/cases.gds
	@python3 scripts/checks/topmetal2_spacing.py $(CHECKS)/topmetal2_bad/cases.gds > $(CHECKS)/topmetal2_bad/spacing.log 2>&1; \
	grep -q "^FIGURE topmetal2_wide_space_violations 1$$" $(CHECKS)/topmetal2_bad/spacing.log \
	  || { cat $(CHECKS)/topmetal2_bad/spacing.log; echo "$@: not exactly the one pair found"; exit 1; }; \
	$(call expect_fail,$(CHECKS)/topmetal2_bad/spacing.log,FAIL topmetal2_spacing:)
