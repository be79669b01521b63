# Equivalence of the last netlist with the RTL

.PHONY: equiv equiv-bad

EQUIV_STAGE ?= place_detail
EQUIV_THREADS := 4
EQUIV_BUDGET := 900

# eqcheck refuses a path through a symbolic link, so every path that it reads is resolved first.
EQUIV_DIR = $(shell readlink -f $(LEVEL_BUILD))/equiv
EQUIV_STAGES = $(shell readlink -f $(BUILD))/synth/stages
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist, \
	$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
EQUIV_LIB_LIST := $(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# write the reference, the netlist and the job in run folder $(1); $(2) is a damage script or empty
# eqcheck takes its inputs only from a folder below the one that it runs in, so they go to $(1)/in.
define equiv_prepare
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equiv: reference from the RTL of $(RTL_LIST)"
	@$(SYNTH_TOOL) ref --top $(TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $$(cat $(RTL_LIST)) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; echo "equiv: no reference"; exit 1; }
	@echo "equiv: netlist of $(BUILD)/$(EQUIV_STAGE).odb$(if $(2), damaged by $(2))"
	@NETLIST_CHECKPOINT=$(EQUIV_STAGE) NETLIST_DIR=$(1)/in NETLIST_DAMAGE=$(2) $(LAYOUT) flow/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; echo "equiv: no netlist"; exit 1; }
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$(EQUIV_STAGE)_functional.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  if [ -d $(EQUIV_STAGES) ]; then echo "hints: ['$(EQUIV_STAGES)']"; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
	@if [ -d $(EQUIV_STAGES) ]; then echo "equiv: hints from $(EQUIV_STAGES)"; else echo "equiv: no synthesis stages, so no hints"; fi
endef

# Only exit 0 is a proof. A real fault can also end as 2 (no answer), so that fails too.
equiv: $(EQUIV_STAGE)
	$(call equiv_prepare,$(EQUIV_DIR)/check,)
	@echo "equiv: running $(EQUIV_TOOL), log in $(EQUIV_DIR)/check/eqcheck.log"
	@cd $(EQUIV_DIR)/check && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -15 run.log; \
	case $$status in \
	  0) echo "equiv: $(EQUIV_STAGE) netlist equal to the RTL" ;; \
	  1) echo "equiv: failed, the netlist differs from the RTL"; exit 1 ;; \
	  2) echo "equiv: failed, no answer within $(EQUIV_BUDGET) s"; exit 1 ;; \
	  *) echo "equiv: failed, the check could not run (exit $$status)"; exit 1 ;; \
	esac

# The same check on a netlist with one gate's inputs swapped must find a difference.
equiv-bad: $(EQUIV_STAGE)
	$(call equiv_prepare,$(EQUIV_DIR)/damaged,tests/cases/equiv_damage.tcl)
	@echo "equiv-bad: running $(EQUIV_TOOL), log in $(EQUIV_DIR)/damaged/eqcheck.log"
	@cd $(EQUIV_DIR)/damaged && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -15 run.log; \
	if [ $$status -eq 1 ]; then echo "equiv-bad: difference found as expected"; \
	elif [ $$status -eq 0 ]; then echo "equiv-bad: the check passed a damaged netlist"; exit 1; \
	else echo "equiv-bad: the check ended with exit $$status, not a difference"; exit 1; fi
