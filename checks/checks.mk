CHECKS_DIR ?= $(BUILD)/checks
NETLIST ?= $(BUILD)/final/caisson_chip.v
DEF ?= $(BUILD)/final/caisson_chip.def
CHECK_TIMEOUT = timeout 1800
IR_WORKLOADS = traffic capture mbist

# require MESSAGE,FILE: a missing input fails the check with its message
require = test -n "$(2)" && test -f "$(2)" || { echo "FAIL $(1) $(2)"; exit 1; }

.PHONY: own-checks check-clock-tree check-clock-tree-bad check-hold-area check-hold-area-bad \
	check-ir-drop check-ir-drop-bad check-kit-antenna check-kit-antenna-bad check-kit-extra-rules

check-clock-tree:
	@$(call require,clock tree: no clock tree without a layout,$(DEF))
	mkdir -p $(CHECKS_DIR)
	DEF=$(DEF) $(CHECK_TIMEOUT) openroad -no_splash -exit checks/clock_tree_check.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/clock_tree.log || tail -n 5 $(CHECKS_DIR)/clock_tree.log; \
		test $$status -eq 0

# four buffers ahead of one host output register must break the host group's skew
check-clock-tree-bad:
	@$(call require,clock tree: no clock tree without a layout,$(DEF))
	mkdir -p $(CHECKS_DIR)
	! DEF=$(DEF) CASE=tests/cases/host_clock_detour.tcl $(CHECK_TIMEOUT) openroad -no_splash -exit \
		checks/clock_tree_check.tcl > $(CHECKS_DIR)/clock_tree_bad.log 2>&1
	grep -E '^FAIL clock tree: core_clk insertion' $(CHECKS_DIR)/clock_tree_bad.log

check-hold-area:
	@$(call require,hold buffers: no layout,$(DEF))
	python3 checks/hold_area.py $(DEF)

check-hold-area-bad:
	! python3 checks/hold_area.py tests/cases/hold_heavy.def
	python3 checks/hold_area.py tests/cases/hold_heavy.def | grep -q '^FAIL hold buffers: 3 cells'

# ir_run WORKLOAD,RESULT,CASE: power and drop of one workload on each rail
ir_run = DEF=$(DEF) WORKLOAD=$(1) RESULT=$(2) CASE=$(3) VCD=$(CHECKS_DIR)/workload/activity_bits.vcd \
	$(CHECK_TIMEOUT) openroad -no_splash -exit checks/ir_drop.tcl > $(basename $(2)).log 2>&1; \
	status=$$?; grep -E '^(ir drop|FAIL)' $(basename $(2)).log || tail -n 5 $(basename $(2)).log; test $$status -eq 0

check-ir-drop:
	@$(call require,ir drop: no final database,$(DEF))
	$(MAKE) --no-print-directory activity-workload
	python3 checks/vcd_bits.py $(CHECKS_DIR)/workload/activity.vcd $(CHECKS_DIR)/workload/activity_bits.vcd
	mkdir -p $(CHECKS_DIR)/ir
	rm -f $(CHECKS_DIR)/ir/*.ir
	failed=0; \
	for workload in $(IR_WORKLOADS); do \
		$(call ir_run,$$workload,$(CHECKS_DIR)/ir/$$workload.ir,) || failed=1; \
	done; \
	die_um=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units; exit}' $(DEF)); \
	for workload in $(IR_WORKLOADS); do for rail in VDD VSS; do \
		python3 checks/ir_map.py $(CHECKS_DIR)/ir/$$workload.$$rail.voltage.csv $$rail $$die_um \
			$(CHECKS_DIR)/ir/$$workload.$$rail.png || failed=1; \
	done; done; \
	python3 checks/ir_drop_summary.py $(foreach workload,$(IR_WORKLOADS),$(CHECKS_DIR)/ir/$(workload).ir) \
		&& test $$failed -eq 0

check-ir-drop-bad:
	@$(call require,ir drop: no final database,$(DEF))
	mkdir -p $(CHECKS_DIR)/ir
	rm -f $(CHECKS_DIR)/ir/heavy.ir
	-$(call ir_run,capture,$(CHECKS_DIR)/ir/heavy.ir,tests/cases/ir_heavy_activity.tcl)
	! python3 checks/ir_drop_summary.py $(CHECKS_DIR)/ir/heavy.ir
	python3 checks/ir_drop_summary.py $(CHECKS_DIR)/ir/heavy.ir | grep -E '^FAIL ir drop at .* VDD ([2-9]|[1-9][0-9]+)\.' > /dev/null

# The kit's antenna deck on the final GDS, which reaches the gates inside the pad cells and the
# macros' pins as drawn, where the router's check has no antenna areas for them. It counts a
# diffusion that joins a net only on a higher metal as protection on the lower ones too.
GDS ?= $(BUILD)/final/caisson_chip.gds
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_ANTENNA_RULES = 31
KIT_ANTENNA_THREADS = 4

# kit_antenna RUN,GDS,TOPCELL: the deck into its own folder
kit_antenna = rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1) && \
	timeout 3600 klayout -b -r $(KIT_DRC_DECKS)/antenna.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
		-rd report=$(abspath $(CHECKS_DIR)/$(1)/antenna.lyrdb) -rd log=$(abspath $(CHECKS_DIR)/$(1)/antenna.log) \
		-rd threads=$(KIT_ANTENNA_THREADS) > $(CHECKS_DIR)/$(1)/antenna.out 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/$(1)/antenna.out; echo "FAIL kit antenna: the deck did not finish"; exit 1; }

check-kit-antenna:
	@$(call require,kit antenna: no GDS,$(GDS))
	@$(call kit_antenna,kit_antenna,$(GDS),caisson_chip)
	python3 checks/drc_report.py "kit antenna" $(CHECKS_DIR)/kit_antenna/antenna.lyrdb $(KIT_ANTENNA_RULES)

# one kit inverter with a 500 um Metal1 wire on its input must break the rule
check-kit-antenna-bad:
	mkdir -p $(CHECKS_DIR)/antenna_case
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(CHECKS_DIR)/antenna_case/antenna_long_wire.gds
	@$(call kit_antenna,kit_antenna_bad,$(CHECKS_DIR)/antenna_case/antenna_long_wire.gds,antenna_long_wire)
	! python3 checks/drc_report.py "kit antenna" $(CHECKS_DIR)/kit_antenna_bad/antenna.lyrdb $(KIT_ANTENNA_RULES)
	python3 checks/drc_report.py "kit antenna" $(CHECKS_DIR)/kit_antenna_bad/antenna.lyrdb $(KIT_ANTENNA_RULES) \
		| grep -q '^FAIL kit antenna: .*Ant\.b_Metal1 '

# The kit's extra rules (its maximal deck) on the final GDS, which the sign-off leaves out at this
# size. It takes about two and a half hours on three threads, so it is no part of own-checks and
# is run by name. A marker fails it, but for the markers of Pad.kR inside the kit's bond pad cell:
# those are TopVia2 cuts that the cell itself draws under its own opening, and no change to the
# design can remove them, so they are counted apart and printed.
KIT_EXTRA_RULES = 272

check-kit-extra-rules:
	@$(call require,kit extra rules: no GDS,$(GDS))
	@$(call require,kit extra rules: no DEF,$(DEF))
	rm -rf $(CHECKS_DIR)/kit_extra_rules && mkdir -p $(CHECKS_DIR)/kit_extra_rules
	timeout 18000 klayout -b -r $(KIT_DRC_DECKS)/sg13g2_maximal.drc -rd input=$(abspath $(GDS)) -rd topcell=caisson_chip \
		-rd report=$(abspath $(CHECKS_DIR)/kit_extra_rules/maximal.lyrdb) -rd log=$(abspath $(CHECKS_DIR)/kit_extra_rules/maximal.log) \
		-rd threads=3 -rd run_mode=deep > $(CHECKS_DIR)/kit_extra_rules/maximal.out 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/kit_extra_rules/maximal.out; echo "FAIL kit extra rules: the deck did not finish"; exit 1; }
	python3 checks/drc_report.py "kit extra rules" $(CHECKS_DIR)/kit_extra_rules/maximal.lyrdb $(KIT_EXTRA_RULES) \
		--kit-cell Pad.kR --def $(DEF)

.PHONY: check-fill-under-pads check-fill-under-pads-bad

# no fill shape of any layer under a passivation opening
check-fill-under-pads:
	@$(call require,fill under bond pads: no GDS,$(GDS))
	$(PYTHON_EXE) checks/fill_under_pads.py $(GDS)

# one Activ fill square under an opening must fail it
check-fill-under-pads-bad:
	@$(call require,fill under bond pads: no GDS,$(GDS))
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/fill_under_pad.py $(GDS) $(CHECKS_DIR)/fill_under_pad.gds
	! $(PYTHON_EXE) checks/fill_under_pads.py $(CHECKS_DIR)/fill_under_pad.gds > $(CHECKS_DIR)/fill_under_pads_bad.log
	cat $(CHECKS_DIR)/fill_under_pads_bad.log
	grep -q '^FAIL fill under bond pads: 1 fill shapes under the 65 openings (Activ 1,' $(CHECKS_DIR)/fill_under_pads_bad.log

.PHONY: check-scan-lockup-bad

# The lockup case takes a lockup latch between two core_clk registers out of a copy of the
# definition, so that two registers on different top-level branches follow each other unlatched.
check-scan-lockup-bad: scan-definition
	@$(call require,scan lockups: no chain definition,$(SCAN_DEFINITION))
	mkdir -p $(CHECKS_DIR)
	python3 tests/cases/unlatched_chain.py $(SCAN_DEFINITION) $(CHECKS_DIR)/scan_definition_unlatched.txt
	! python3 checks/scan_chains.py $(CHECKS_DIR)/scan_definition_unlatched.txt /dev/null > $(CHECKS_DIR)/scan_lockup_bad.log
	cat $(CHECKS_DIR)/scan_lockup_bad.log
	grep -Eq '^FAIL scan chains: chain [0-9]+: no lockup latch between .* \(core_clk, branch ([a-z]+)\) and .* \(core_clk, branch [a-z]+\)' \
		$(CHECKS_DIR)/scan_lockup_bad.log

OWN_CHECKS = check-scan-shift check-scan-shift-bad check-scan-lockup-bad check-scan-shift-sdf check-scan-shift-sdf-bad check-capture-sdf check-capture-sdf-bad check-mbist check-mbist-bad check-mbist-fault check-mbist-sdf \
	check-floorplan check-clock-tree check-clock-tree-bad check-hold-area check-hold-area-bad check-ir-drop check-ir-drop-bad \
	check-kit-antenna check-kit-antenna-bad check-fill-under-pads check-fill-under-pads-bad \
	check-power check-power-bad check-spares check-spares-bad \
	check-reset-assert check-reset-assert-bad

# every check runs, one at a time, and the last line counts them
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
		echo "== make $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	test -z "$$failures" || echo "failed checks:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-reset-assert check-reset-assert-bad

# the core domain's clocked reset assertion through the registers' clear pins to every SRAM macro
# input, setup and hold, at the slow and at the fast corner
check-reset-assert:
	@$(call require,reset assertion: no final DEF,$(DEF))
	mkdir -p $(CHECKS_DIR)
	failed=0; for corner in slow fast; do \
		DEF=$(DEF) CORNER=$$corner $(CHECK_TIMEOUT) openroad -no_splash -exit checks/reset_assert_timing.tcl \
			> $(CHECKS_DIR)/reset_assert_$$corner.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/reset_assert_$$corner.log || { tail -n 5 $(CHECKS_DIR)/reset_assert_$$corner.log; failed=1; }; \
	done; test $$failed -eq 0

# the synchronizer's output held back by 7 ns must fail setup
check-reset-assert-bad:
	@$(call require,reset assertion: no final DEF,$(DEF))
	mkdir -p $(CHECKS_DIR)
	! DEF=$(DEF) CORNER=slow CASE=tests/cases/reset_tree_late.tcl $(CHECK_TIMEOUT) openroad -no_splash -exit \
		checks/reset_assert_timing.tcl > $(CHECKS_DIR)/reset_assert_bad.log 2>&1
	grep -E '^FAIL reset assertion slow setup: worst slack -' $(CHECKS_DIR)/reset_assert_bad.log

.PHONY: check-bench-125 check-bench-125-bad

# The locked testbench at the layout grade's core period, each run with the sign-off's seed. The
# workload's completions come at line rate, one minimum frame every 840 cycles at 125 MHz, and the
# bench judges them against 790 cycles, the line rate at 117.5 MHz. That run may miss that bound
# alone, and only while its spacing stays within the same 6,724 ns a frame.
BENCH_GRADE_DIR = $(BENCH_BUILD)/grade

# bench_grade_runs DIR: every run into DIR
bench_grade_runs = seed=0; for run in $(BENCH_RUNS); do seed=$$((seed + 1)); \
	timeout 300 $(BENCH_BINARY) +test=$$run +seed=$$seed +period_ns=$(LAYOUT_CORE_PERIOD) > $(1)/$$run.log 2>&1; done

# bench-build, not the binary's path, because this file is read before the testbench's make include
check-bench-125: bench-build
	rm -rf $(BENCH_GRADE_DIR) && mkdir -p $(BENCH_GRADE_DIR)
	$(call bench_grade_runs,$(BENCH_GRADE_DIR))
	python3 checks/bench_grade.py $(LAYOUT_CORE_PERIOD) $(foreach run,$(BENCH_RUNS),$(BENCH_GRADE_DIR)/$(run).log)

# the workload's spacing raised to 845 cycles a frame, 6,760 ns, must fail
check-bench-125-bad: bench-build
	rm -rf $(BENCH_GRADE_DIR)_bad && mkdir -p $(BENCH_GRADE_DIR)_bad
	timeout 300 $(BENCH_BINARY) +test=workload +seed=1 +period_ns=$(LAYOUT_CORE_PERIOD) > $(BENCH_GRADE_DIR)_bad/run.log 2>&1; \
		sed -E 's/frame_cycles [0-9.]+ above/frame_cycles 845.0 above/' $(BENCH_GRADE_DIR)_bad/run.log > $(BENCH_GRADE_DIR)_bad/workload.log
	! python3 checks/bench_grade.py $(LAYOUT_CORE_PERIOD) $(BENCH_GRADE_DIR)_bad/workload.log > $(BENCH_GRADE_DIR)_bad/check.log
	cat $(BENCH_GRADE_DIR)_bad/check.log
	grep -q '^FAIL workload: frame_cycles 845.0, 6760.0 ns a frame' $(BENCH_GRADE_DIR)_bad/check.log

.PHONY: check-power check-power-bad

# Power of each grade from the workload on the final netlist at its core period: on the sign-off's
# line-rate window (the run ends at its end) and over the whole run. The 125 MHz run ends on the
# bench's frame bound in cycles, which checks/bench_grade.py judges in time instead.
POWER_FROM_NS = 364200
POWER_TO_NS = 1364200
POWER_GRADES = caisson:8.511 caisson_125:8.000

# power_grade GRADE,LABEL,DIR: the power of one run's activity
power_grade = GRADE=$(1) LABEL="$(2)" DEF=$(DEF) SAIF=$(3)/activity.saif $(CHECK_TIMEOUT) \
	openroad -no_splash -exit checks/power_grade.tcl > $(3)/power.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) power' $(3)/power.log || tail -n 5 $(3)/power.log; test $$status -eq 0

check-power: $(GATE_MODEL_FILES)
	@$(call require,power: no final DEF,$(DEF))
	@$(call require,power: no netlist,$(NETLIST))
	@failed=0; \
	for entry in $(POWER_GRADES); do \
		grade=$${entry%%:*}; period=$${entry##*:}; \
		$(call power_activity,$(CHECKS_DIR)/power/$$grade/window,$$period,--activity-from $(POWER_FROM_NS)000 +stop_ns=$(POWER_TO_NS)); \
		grep -q '^activity_stop: run ended' $(CHECKS_DIR)/power/$$grade/window/workload.log \
			|| { echo "FAIL power $$grade window: the run did not reach $(POWER_TO_NS) ns"; failed=1; }; \
		$(call power_grade,$$grade,$$grade window,$(CHECKS_DIR)/power/$$grade/window) || failed=1; \
		$(call power_activity,$(CHECKS_DIR)/power/$$grade/whole,$$period,); \
		python3 checks/bench_grade.py $$period $(CHECKS_DIR)/power/$$grade/whole/workload.log || failed=1; \
		$(call power_grade,$$grade,$$grade whole run,$(CHECKS_DIR)/power/$$grade/whole) || failed=1; \
	done; \
	test $$failed -eq 0

# one net in five dropped from the run's activity must fail it
check-power-bad: $(GATE_MODEL_FILES)
	@$(call require,power: no final DEF,$(DEF))
	$(call power_activity,$(CHECKS_DIR)/power/bad,8.000,--activity-from $(POWER_FROM_NS)000 +stop_ns=$(POWER_TO_NS))
	awk '/^\(.* \(T0 / && ++nets % 5 == 0 {next} {print}' $(CHECKS_DIR)/power/bad/activity.saif > $(CHECKS_DIR)/power/bad/thinned.saif
	mv $(CHECKS_DIR)/power/bad/thinned.saif $(CHECKS_DIR)/power/bad/activity.saif
	! ( $(call power_grade,caisson_125,unannotated,$(CHECKS_DIR)/power/bad) )
	grep -q '^FAIL power unannotated: the run gives the activity of' $(CHECKS_DIR)/power/bad/power.log

.PHONY: check-spares check-spares-bad

# The spare cells' step is judged from the placed DEF before it to the DEF after it, and the spare
# cells again in the final layout, after the clock tree, the repairs and the router.
SPARES_START ?= $(BUILD)/place/before_spares.def
SPARES_DEF ?= $(BUILD)/place/after_spares.def
SPARES_FINAL ?= $(BUILD)/final/caisson_chip.def
SPARES_RECORD ?= $(BUILD)/place/spares.txt

check-spares:
	@$(call require,spares: no layout with spares,$(SPARES_DEF))
	@$(call require,spares: no start layout,$(SPARES_START))
	@$(call require,spares: no final layout,$(SPARES_FINAL))
	python3 checks/spares_check.py $(SPARES_START) $(SPARES_DEF) $(SPARES_RECORD) $(SPARES_FINAL)

# one spare put onto a placed cell, and that cell moved by one site, must fail on both, in the
# spare cells' DEF and again in the final layout
check-spares-bad:
	@$(call require,spares: no layout with spares,$(SPARES_DEF))
	@$(call require,spares: no start layout,$(SPARES_START))
	@$(call require,spares: no final layout,$(SPARES_FINAL))
	mkdir -p $(CHECKS_DIR)
	python3 tests/cases/spares_on_cell.py $(SPARES_DEF) $(CHECKS_DIR)/spares_on_cell.def
	! python3 checks/spares_check.py $(SPARES_START) $(CHECKS_DIR)/spares_on_cell.def $(SPARES_RECORD) \
		> $(CHECKS_DIR)/spares_bad.log
	cat $(CHECKS_DIR)/spares_bad.log
	grep -q '^FAIL spares: 1 start cells moved, changed or lost' $(CHECKS_DIR)/spares_bad.log
	grep -Eq '^FAIL spares: spare_\S+ overlaps u_core' $(CHECKS_DIR)/spares_bad.log
	python3 tests/cases/spares_on_cell.py $(SPARES_FINAL) $(CHECKS_DIR)/spares_on_cell_final.def
	! python3 checks/spares_check.py $(SPARES_START) $(SPARES_DEF) $(SPARES_RECORD) \
		$(CHECKS_DIR)/spares_on_cell_final.def > $(CHECKS_DIR)/spares_bad_final.log
	cat $(CHECKS_DIR)/spares_bad_final.log
	grep -Eq '^FAIL spares: final layout: spare_\S+ lies at' $(CHECKS_DIR)/spares_bad_final.log
	grep -Eq '^FAIL spares: final layout: spare_\S+ overlaps ' $(CHECKS_DIR)/spares_bad_final.log
