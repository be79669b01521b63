# Project checks and continuous integration

SIGNOFF_OUT := build/signoff

.PHONY: ci signoff signoff-eco signoff-idle layout-stripe layout-pair formal lint model-check model-check-bad model-check-bad-l4 function-stripe function-pair mutants-stripe mutants-pair early-stripe

# model self-test and generated cases
model-check:
	python3 model/cpe_model.py --selftest
	python3 model/gen_cases.py --check

# the case check on a copy whose drill workload lacks the top-code flags
model-check-bad:
	@mkdir -p build/checks/cases_bad
	python3 tests/cases/check_cases_bad.py tests/cases build/checks/cases_bad/cases
	@python3 model/gen_cases.py --check --out build/checks/cases_bad/cases > build/checks/cases_bad/check.log 2>&1; \
	grep "differs" build/checks/cases_bad/check.log; \
	if grep -q "^CHECK FAIL: 1 differences" build/checks/cases_bad/check.log && grep -q "cases_bad/cases/eco/workload/egress.hex: differs" build/checks/cases_bad/check.log; then \
	  echo "$@: failed as expected"; else tail -8 build/checks/cases_bad/check.log; echo "$@: the check did not fail on its bad input"; exit 1; fi

# the same check on a copy whose four-lane workload holds the 8-lane results
model-check-bad-l4:
	@mkdir -p build/checks/cases_bad_l4
	python3 tests/cases/check_cases_bad.py --four-lane tests/cases build/checks/cases_bad_l4/cases
	@python3 model/gen_cases.py --check --out build/checks/cases_bad_l4/cases > build/checks/cases_bad_l4/check.log 2>&1; \
	grep "differs" build/checks/cases_bad_l4/check.log; \
	if grep -q "^CHECK FAIL: 1 differences" build/checks/cases_bad_l4/check.log && grep -q "cases_bad_l4/cases/l4/workload/egress.hex: differs" build/checks/cases_bad_l4/check.log; then \
	  echo "$@: failed as expected"; else tail -8 build/checks/cases_bad_l4/check.log; echo "$@: the check did not fail on its bad input"; exit 1; fi

# lint of the macro and its pair with the kit models
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	$(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LINT_SOURCES := rtl/lint.vlt rtl/cpe_pkg.sv $(filter-out rtl/cpe_pkg.sv,$(wildcard rtl/*.sv))

lint:
	verilator --lint-only -Wall -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) -Irtl $(LINT_SOURCES) $(KIT_MODELS) --top-module $(TOP)
	verilator --lint-only -Wall -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) -Irtl $(LINT_SOURCES) $(KIT_MODELS) --top-module $(PAIR_TOP)

# specification checks of sources, bench and lock at both levels
function-stripe:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(TOP).function

function-pair:
	signoff run signoff/$(PAIR_TOP).toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(PAIR_TOP).function

# mutants of each level against its bench
mutants-stripe:
	signoff run signoff/$(TOP).toml --only mutants --out $(SIGNOFF_OUT)/$(TOP).mutants

mutants-pair:
	signoff run signoff/$(PAIR_TOP).toml --only mutants --out $(SIGNOFF_OUT)/$(PAIR_TOP).mutants

# sign-off's placement, routing and timing checks of the routed stripe
layout-stripe: gds
	signoff run signoff/$(TOP).toml --only placement,macros,grid,routing,antenna,slack,electrical,clocks --out $(SIGNOFF_OUT)/$(TOP).layout

# whole sign-off of every level from the built layouts, then the project's own checks
# SIGNOFF_FLAGS passes options to every run, such as --release.
SIGNOFF_FLAGS ?=
# Every level and check runs, and the target fails at the end if any of them failed.
# Each macro is signed off before its pair, whose views and power come from the macro's run, and the project's
# checks with their bad inputs follow on both, for cpe_stripe and then for the derivative cpe_stripe_l4. SIGNOFF_RECORD=1 first renews each
# level's figures in runs/signoff.csv in a run of its own, because a release compares its figures with the record.
# A failed record run stops its macro's part, since the level's run would then compare with an older record. The
# routing check is among them for its wire length, which release 1.2's reset tree and clock gates moved by 7.7%.
# goals gives die_aspect, which a level's first record lacked without it (cpe_stripe_eco in the release run of 1.3).
RECORD_CHECKS := design,bench,size,placement,routing,slack,power,constrained,exceptions,sdc,goals
SIGNOFF_LEVELS := cpe_stripe cpe_pair cpe_stripe_l4 cpe_pair_l4
SIGNOFF_FOLDERS := $(foreach level,$(SIGNOFF_LEVELS),$(if $(SIGNOFF_RECORD),$(SIGNOFF_OUT)/$(level).record) $(SIGNOFF_OUT)/$(level))
define record_run
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
	  signoff run signoff/$(1).toml --only $(RECORD_CHECKS) --record --out $(SIGNOFF_OUT)/$(1).record \
	  || { echo "signoff: the record run of $(1) failed, so its sign-off would compare with an older record"; exit 1; }; \
	fi
endef

# refuse to start while another signoff run writes one of the target's folders
# signoff holds a lock on .signoff in its folder for the whole run, and a second run that finds the lock fails.
signoff-idle:
	@busy=""; for folder in $(SIGNOFF_FOLDERS); do \
	  if [ -f $$folder/.signoff ] && ! flock --nonblock $$folder/.signoff true; then busy="$$busy $$folder"; fi; \
	done; \
	if [ -n "$$busy" ]; then echo "signoff-idle: another signoff run is writing$$busy; let it finish or stop it first"; exit 1; fi; \
	echo "signoff-idle: no other run in $(strip $(SIGNOFF_FOLDERS))"

.PHONY: signoff-macro
signoff: signoff-idle
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=cpe_stripe signoff-macro || status=1; \
	$(MAKE) --no-print-directory LEVEL=cpe_stripe_l4 signoff-macro || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level or a project check failed"; exit 1; fi; echo "signoff: every level and every project check passed"

# the macro that LEVEL selects and its pair, with the project's checks
signoff-macro: gds handoff
	@status=0; \
	$(call record_run,$(TOP)); \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(MAKE) pair pair-fill || status=1; \
	$(call record_run,$(PAIR_TOP)); \
	signoff run signoff/$(PAIR_TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(PAIR_TOP) || status=1; \
	$(MAKE) -k project-checks project-checks-bad pair-flat-timing pair-flat-timing-bad fill-power fill-power-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: $(TOP), $(PAIR_TOP) or a project check of theirs failed"; fi; exit $$status

# The drill level alone, on the released layout that the build holds. The layout has moved since release 1.4, so
# make eco-digest stops here, and the drill is built and signed off at commit 71ce87b, outside make signoff and CI.
signoff-eco: signoff-idle
	@if $(MAKE) eco-layout; then \
	  $(call record_run,cpe_stripe_eco); \
	  status=0; signoff run signoff/cpe_stripe_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cpe_stripe_eco || status=1; \
	  $(MAKE) -k eco-checks || status=1; exit $$status; \
	else echo "signoff: the drill change could not be built, so cpe_stripe_eco is not signed off"; exit 1; fi

# sign-off's placement, routing and timing checks of the routed pair
layout-pair: pair
	signoff run signoff/$(PAIR_TOP).toml --only placement,macros,grid,routing,antenna,parasitics,slack,electrical,clocks --out $(SIGNOFF_OUT)/$(PAIR_TOP).layout

# SBY proofs of the halo link and the transmitter's capture, about 17 minutes, outside CI
FORMAL_OUT := build/formal
LINK_TASKS := structure credits words window addresses cover capture capture_cover

formal:
	@mkdir -p $(FORMAL_OUT)
	cd formal && sby -f -d ../$(FORMAL_OUT)/credit_prove halo_credit.sby prove
	cd formal && sby -f -d ../$(FORMAL_OUT)/credit_cover halo_credit.sby cover
	cd formal && sby -f -d ../$(FORMAL_OUT)/hop_prove halo_hop.sby prove
	for task in $(LINK_TASKS); do (cd formal && sby -f -d ../$(FORMAL_OUT)/link_$$task halo_link.sby $$task) || exit 1; done
	cd formal && sby -f -d ../$(FORMAL_OUT)/credit_prove_l4 halo_credit.sby prove_l4
	cd formal && sby -f -d ../$(FORMAL_OUT)/credit_cover_l4 halo_credit.sby cover_l4
	cd formal && sby -f -d ../$(FORMAL_OUT)/hop_prove_l4 halo_hop.sby prove_l4
	for task in $(LINK_TASKS); do (cd formal && sby -f -d ../$(FORMAL_OUT)/link_$${task}_l4 halo_link.sby $${task}_l4) || exit 1; done

# constraints and taps of the placed stripe
early-stripe: place_detail
	signoff run signoff/$(TOP).toml --early $(BUILD)/place_detail.def --out $(SIGNOFF_OUT)/$(TOP).early

# the checks of one macro and its pair, for the level that LEVEL selects
LEVEL_CHECKS := lint function-stripe function-pair mutants-stripe mutants-pair gds check-floorplan check-floorplan-bad \
	check-spares check-spares-bad early-stripe layout-stripe equiv equiv-bad block-checks block-checks-bad \
	check-fill-keepout check-fill-keepout-bad handoff check-liberty check-liberty-bad pair pair-early layout-pair \
	pair-flat-timing pair-flat-timing-bad check-halo check-halo-bad check-pair check-pair-bad check-topmetal2 \
	check-topmetal2-bad

.PHONY: level-checks ci-derivative
level-checks: $(LEVEL_CHECKS)

# The derivative runs the same checks in a make of its own, since the level fixes every folder and name.
ci-derivative:
	$(MAKE) --no-print-directory LEVEL=cpe_stripe_l4 level-checks

ci: model-check model-check-bad model-check-bad-l4 power-report-units power-report-units-bad level-checks ci-derivative
