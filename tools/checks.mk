# four-state reset check in the simulator: no control output may be unknown once reset has acted
CHECKS_DIR = $(BUILD)/checks
CHECK_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: check-reset-x check-reset-x-bad

$(CHECKS_DIR)/reset_x.f: rtl/files.f
	mkdir -p $(CHECKS_DIR)
	{ printf '%s\n' $(RTL_FILES) $(CHECK_MODELS) checks/reset_x_tb.sv; } > $@

check-reset-x: $(CHECKS_DIR)/reset_x.f
	poppy sim -f $< --top reset_x_tb --seed 1 > $(CHECKS_DIR)/reset_x.log 2>&1; \
		status=$$?; tail -n 3 $(CHECKS_DIR)/reset_x.log; [ $$status -eq 0 ] && grep -q 'reset_x_tb: PASS' $(CHECKS_DIR)/reset_x.log

# the same check without a reset must fail
check-reset-x-bad: $(CHECKS_DIR)/reset_x.f
	! poppy sim -f $< --top reset_x_tb --seed 1 +skip_reset > $(CHECKS_DIR)/reset_x_bad.log 2>&1
	grep -q 'reset_x_tb: FAIL' $(CHECKS_DIR)/reset_x_bad.log

# Gate-level runs on a netlist of the layout: scan shift, MBIST through the TAP, and the line-rate
# run of the testbench whose activity feeds the IR drop check.
GATE_SIM = timeout 900 poppy sim --threads 4 --seed 1
GATE_MODELS = $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v $(filter-out %/sg13g2_stdcell.v,$(CHECK_MODELS)) $(BOND_PAD_MODEL)
GATE_MODEL_FILES = $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v $(BOND_PAD_MODEL)

.PHONY: scan-definition check-scan-shift check-scan-shift-bad check-mbist check-mbist-bad check-mbist-fault \
	sdf check-mbist-sdf check-scan-shift-sdf check-scan-shift-sdf-bad activity-workload

# Flop and latch outputs get 100 ps in a copy of the cell models. The clock tree's buffers have no
# delay in the simulator, so without it a register behind more buffers takes its neighbour's new value.
$(CHECKS_DIR)/sg13g2_stdcell_qdelay.v: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(CHECKS_DIR)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
		-e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@
	grep -q 'buf #0.1 (Q,' $@

# The kit has no simulation model of the bond pad, a bare metal pad on its I/O cell's pin, so the
# gate-level runs take an empty one.
BOND_PAD_MODEL = $(CHECKS_DIR)/bondpad_70x70.v

$(BOND_PAD_MODEL):
	mkdir -p $(CHECKS_DIR)
	printf 'module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n' > $@

# The chain definition is traced through the final database, and the scan shift reads it.
SCAN_DEFINITION ?= $(FINAL_DIR)/scan_definition.txt

scan-definition:
	@$(call require,scan definition: no final database,$(FINAL_DIR)/caisson_chip.odb)
	rm -f $(FINAL_DIR)/scan_definition.txt
	$(PNR_ENV) $(PNR) -exit flow/scan_definition.tcl > $(FINAL_DIR)/scan_definition.log 2>&1; \
		status=$$?; grep -E '^(scan definition|Error)' $(FINAL_DIR)/scan_definition.log || tail -n 5 $(FINAL_DIR)/scan_definition.log; \
		[ $$status -eq 0 ] && grep -q '^scan definition:' $(FINAL_DIR)/scan_definition.log

# scan_shift RUN,DEFINITION,NETLIST: chain lengths, lockups and balance from the definition, then the shift
define scan_shift
	$(call require,scan shift: no chain definition,$(2)); \
	$(call require,scan shift: no netlist,$(3)); \
	rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(GATE_MODELS) $(3) checks/scan_shift_tb.sv > $(CHECKS_DIR)/$(1)/files.f; \
	python3 checks/scan_chains.py $(2) $(CHECKS_DIR)/$(1)/scan_chains.svh; balance=$$?; \
	test -f $(CHECKS_DIR)/$(1)/scan_chains.svh || exit 1; \
	$(GATE_SIM) -f $(CHECKS_DIR)/$(1)/files.f -I $(CHECKS_DIR)/$(1) --top scan_shift_tb -nospecify \
		> $(CHECKS_DIR)/$(1)/sim.log 2>&1; shifted=$$?; \
	grep 'scan_shift_tb:' $(CHECKS_DIR)/$(1)/sim.log || tail -n 5 $(CHECKS_DIR)/$(1)/sim.log; \
	[ $$balance -eq 0 ] && [ $$shifted -eq 0 ] && grep -q '^scan_shift_tb: PASS' $(CHECKS_DIR)/$(1)/sim.log
endef

check-scan-shift: scan-definition $(GATE_MODEL_FILES)
	@$(call scan_shift,scan_shift,$(SCAN_DEFINITION),$(NETLIST))

# The bad case drops the tenth flop of chain 0 from a copy of the definition and lowers its count,
# so the netlist's chain 0 shifts one cycle longer than the file says.
check-scan-shift-bad: scan-definition $(GATE_MODEL_FILES)
	@$(call require,scan shift: no chain definition,$(SCAN_DEFINITION))
	awk '/^chain 0 /{$$5 = $$5 - 1; inside = 1; print; next} inside && /^ *flop / && ++flops == 10 {next} \
		/^end/{inside = 0} {print}' $(SCAN_DEFINITION) > $(CHECKS_DIR)/scan_definition_short.txt
	@! ( $(call scan_shift,scan_shift_bad,$(CHECKS_DIR)/scan_definition_short.txt,$(NETLIST)) )
	grep -Eq '^scan_shift_tb: chain 0, [0-9]+ flops, .*, [1-9][0-9]* mismatches' $(CHECKS_DIR)/scan_shift_bad/sim.log

# mbist_run RUN,NETLIST,PLUSARGS: reset, MBIST_START and MBIST_STATUS over the TAP
define mbist_run
	$(call require,mbist: no netlist,$(2)); \
	rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(GATE_MODELS) $(2) checks/mbist_tap_tb.sv > $(CHECKS_DIR)/$(1)/files.f; \
	$(GATE_SIM) -f $(CHECKS_DIR)/$(1)/files.f --top mbist_tap_tb -notimingchecks +core_period_ns=$(LAYOUT_CORE_PERIOD) $(3) \
		> $(CHECKS_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	grep 'mbist_tap_tb:' $(CHECKS_DIR)/$(1)/sim.log || tail -n 5 $(CHECKS_DIR)/$(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^mbist_tap_tb: PASS' $(CHECKS_DIR)/$(1)/sim.log
endef

check-mbist: $(GATE_MODEL_FILES)
	@$(call mbist_run,mbist,$(NETLIST),)

# With port A out of soft reset the start must be refused, so the run never reports done.
check-mbist-bad: $(GATE_MODEL_FILES)
	@! ( $(call mbist_run,mbist_bad,$(NETLIST),+release_port_a) )
	grep -q '^mbist_tap_tb: MBIST_STATUS 8000 .* done 0 .* refused 1' $(CHECKS_DIR)/mbist_bad/sim.log

# A stuck-at-1 bit in word 421 of staging buffer B (macro 1) must end the run done, failed, with
# that macro and word in MBIST_STATUS (0x6949).
check-mbist-fault: $(GATE_MODEL_FILES)
	@$(call mbist_run,mbist_fault,$(NETLIST),+fault)
	grep -q '^mbist_tap_tb: MBIST_STATUS 6949 .* done 1 pass 0 running 0 macro 1 address 421 refused 0' \
		$(CHECKS_DIR)/mbist_fault/sim.log

# Layout delays: SDF of each corner from the final database and its parasitics, and the passing
# and the fault MBIST runs with each, slow at its maximum and fast at its minimum delays. These
# runs take the kit's cell models as they are, without the 100 ps output delay, and keep the
# timing checks. Checks that fail before rst_n rises come from registers that start unknown and
# are left out of the count. So are the checks of the scan data pins, which the kit's models make
# whatever scan_en is, and scan_en is low in these runs.
SDF_CORNERS = slow fast
STDCELL_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

sdf:
	@$(call require,sdf: no final database,$(FINAL_DIR)/caisson_chip.odb)
	@$(call require,sdf: no parasitics,$(FINAL_DIR)/caisson_chip.spef)
	for corner in $(SDF_CORNERS); do \
		rm -f $(FINAL_DIR)/caisson_chip_$$corner.sdf; \
		$(PNR_ENV) CORNER=$$corner $(PNR) -exit flow/sdf.tcl > $(FINAL_DIR)/sdf_$$corner.log 2>&1 \
			|| { tail -n 5 $(FINAL_DIR)/sdf_$$corner.log; exit 1; }; \
		grep '^sdf:' $(FINAL_DIR)/sdf_$$corner.log || exit 1; \
	done

# mbist_sdf_run RUN,CORNER,DELAYS,PLUSARGS: the MBIST run with one corner's SDF
define mbist_sdf_run
	$(call require,mbist: no netlist,$(NETLIST)); \
	$(call require,mbist: no SDF,$(FINAL_DIR)/caisson_chip_$(2).sdf); \
	rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(CHECK_MODELS) $(BOND_PAD_MODEL) $(NETLIST) checks/mbist_tap_tb.sv > $(CHECKS_DIR)/$(1)/files.f; \
	$(GATE_SIM) -f $(CHECKS_DIR)/$(1)/files.f --top mbist_tap_tb \
		+sdf=$(FINAL_DIR)/caisson_chip_$(2).sdf +sdf_corner=$(3) +core_period_ns=$(LAYOUT_CORE_PERIOD) $(4) > $(CHECKS_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	grep 'mbist_tap_tb:' $(CHECKS_DIR)/$(1)/sim.log || tail -n 5 $(CHECKS_DIR)/$(1)/sim.log; \
	scan_lines=$$(grep -n 'setuphold.*SCD' $(STDCELL_MODEL) | cut -d: -f1 | tr '\n' ' '); \
	late=$$(awk -v scan_lines="$$scan_lines" 'BEGIN {split(scan_lines, lines, " "); for (i in lines) scan[lines[i]] = 1} \
		/^mbist_tap_tb: rst_n released at tick/ {release = $$NF} \
		/warning: timing check/ {split($$1, place, ":"); if (place[2] in scan) {scan_pin++; next} \
			match($$0, /at tick [0-9]+/); ticks[++count] = substr($$0, RSTART + 8, RLENGTH - 8)} \
		END {if (release == "") {print "none"; exit} for (i = 1; i <= count; i++) if (ticks[i] + 0 >= release + 0) late++; \
			print late + 0, scan_pin + 0}' $(CHECKS_DIR)/$(1)/sim.log); \
	set -- $$late; late=$$1; \
	echo "$(1): $$(grep -c 'warning: timing check' $(CHECKS_DIR)/$(1)/sim.log) timing check warnings, $${2:-0} of them on scan data pins, $$late of the others after rst_n rises"; \
	[ $$status -eq 0 ] && [ "$$late" = 0 ] && grep -q '^mbist_tap_tb: PASS' $(CHECKS_DIR)/$(1)/sim.log
endef

check-mbist-sdf: sdf $(BOND_PAD_MODEL)
	@failed=0; \
	( $(call mbist_sdf_run,mbist_sdf_slow,slow,MAXIMUM,) ) || failed=1; \
	( $(call mbist_sdf_run,mbist_fault_sdf_slow,slow,MAXIMUM,+fault) ) || failed=1; \
	grep -q '^mbist_tap_tb: MBIST_STATUS 6949 ' $(CHECKS_DIR)/mbist_fault_sdf_slow/sim.log || failed=1; \
	( $(call mbist_sdf_run,mbist_sdf_fast,fast,MINIMUM,) ) || failed=1; \
	( $(call mbist_sdf_run,mbist_fault_sdf_fast,fast,MINIMUM,+fault) ) || failed=1; \
	grep -q '^mbist_tap_tb: MBIST_STATUS 6949 ' $(CHECKS_DIR)/mbist_fault_sdf_fast/sim.log || failed=1; \
	test $$failed -eq 0

# scan_shift_sdf_run RUN,CORNER,DELAYS,PLUSARGS: the scan shift through every chain with one corner's
# SDF and the kit's cell models as they are, with their timing checks. In shift, the checks of the
# scan data and scan enable pins count; those of the functional data pins, which the models make
# whatever scan_en is, are counted apart. The simulator reports 43 SDF entries not applied, in this
# run as in the MBIST runs with SDF: they are the wires from the signal pads to their bond pads,
# whose model is empty, and no path runs through them.
define scan_shift_sdf_run
	$(call require,scan shift: no chain definition,$(SCAN_DEFINITION)); \
	$(call require,scan shift: no netlist,$(NETLIST)); \
	$(call require,scan shift: no SDF,$(FINAL_DIR)/caisson_chip_$(2).sdf); \
	rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(CHECK_MODELS) $(BOND_PAD_MODEL) $(NETLIST) checks/scan_shift_tb.sv > $(CHECKS_DIR)/$(1)/files.f; \
	python3 checks/scan_chains.py $(SCAN_DEFINITION) $(CHECKS_DIR)/$(1)/scan_chains.svh; balance=$$?; \
	test -f $(CHECKS_DIR)/$(1)/scan_chains.svh || exit 1; \
	$(GATE_SIM) -f $(CHECKS_DIR)/$(1)/files.f -I $(CHECKS_DIR)/$(1) --top scan_shift_tb \
		+sdf=$(FINAL_DIR)/caisson_chip_$(2).sdf +sdf_corner=$(3) $(4) > $(CHECKS_DIR)/$(1)/sim.log 2>&1; shifted=$$?; \
	grep 'scan_shift_tb:' $(CHECKS_DIR)/$(1)/sim.log || tail -n 5 $(CHECKS_DIR)/$(1)/sim.log; \
	data_lines=$$(grep -n 'setuphold.*, [pn][oe][sg]edge D,' $(STDCELL_MODEL) | cut -d: -f1 | tr '\n' ' '); \
	counts=$$(awk -v data_lines="$$data_lines" 'BEGIN {split(data_lines, lines, " "); for (i in lines) data[lines[i]] = 1} \
		/warning: timing check/ {split($$1, place, ":"); if (place[2] in data) functional++; else scan++} \
		END {print scan + 0, functional + 0}' $(CHECKS_DIR)/$(1)/sim.log); \
	set -- $$counts; \
	echo "$(1): $$1 timing check warnings on scan, clock and reset pins, $$2 on functional data pins"; \
	[ $$balance -eq 0 ] && [ $$shifted -eq 0 ] && [ "$$1" = 0 ] && grep -q '^scan_shift_tb: PASS' $(CHECKS_DIR)/$(1)/sim.log
endef

# The shift through every chain with slow SDF at maximum and fast SDF at minimum delays.
check-scan-shift-sdf: sdf scan-definition $(BOND_PAD_MODEL)
	@failed=0; \
	( $(call scan_shift_sdf_run,scan_shift_sdf_slow,slow,MAXIMUM,) ) || failed=1; \
	( $(call scan_shift_sdf_run,scan_shift_sdf_fast,fast,MINIMUM,) ) || failed=1; \
	test $$failed -eq 0

# The failing case: the slow-corner shift at 4 ns a cycle, far faster than the layout allows.
check-scan-shift-sdf-bad: sdf scan-definition $(BOND_PAD_MODEL)
	@! ( $(call scan_shift_sdf_run,scan_shift_sdf_bad,slow,MAXIMUM,+shift_period_ns=4) )
	grep -Eq 'scan_shift_tb: FAIL, [1-9][0-9]* mismatches' $(CHECKS_DIR)/scan_shift_sdf_bad/sim.log

# Capture cycle: a seeded random pattern loaded into every chain, one capture edge in the capture
# mode of the definition, and the chains unloaded. The run without layout delays, with the 100 ps
# output delay of the scan shift, is the reference for the runs with each corner's SDF.
CAPTURE_SEED = 1
CAPTURE_REFERENCE = $(CHECKS_DIR)/capture/result.txt
CAPTURE_BAD_PERIOD = 4

.PHONY: check-capture-sdf check-capture-sdf-bad

# capture_run RUN,FILES,OPTIONS: the pattern on the netlist, its bits into RUN/result.txt
define capture_run
	$(call require,capture: no chain definition,$(SCAN_DEFINITION)); \
	$(call require,capture: no netlist,$(NETLIST)); \
	rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(2) $(NETLIST) checks/capture_tb.sv > $(CHECKS_DIR)/$(1)/files.f; \
	python3 checks/scan_chains.py $(SCAN_DEFINITION) $(CHECKS_DIR)/$(1)/scan_chains.svh > $(CHECKS_DIR)/$(1)/scan_chains.log; \
	test -f $(CHECKS_DIR)/$(1)/scan_chains.svh || { cat $(CHECKS_DIR)/$(1)/scan_chains.log; exit 1; }; \
	$(GATE_SIM) -f $(CHECKS_DIR)/$(1)/files.f -I $(CHECKS_DIR)/$(1) --top capture_tb +pattern_seed=$(CAPTURE_SEED) \
		+result=$(CHECKS_DIR)/$(1)/result.txt $(3) > $(CHECKS_DIR)/$(1)/sim.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/$(1)/sim.log; echo "FAIL $(1): the run did not finish"; exit 1; }; \
	grep '^capture_tb:' $(CHECKS_DIR)/$(1)/sim.log
endef

capture_reference = $(call capture_run,capture,$(GATE_MODELS),-nospecify)

# capture_sdf_run RUN,CORNER,DELAYS,PLUSARGS: the pattern with one corner's SDF and the kit's cell
# models as they are, compared with the reference run. The log stops printing failed timing checks
# after the first 200 without saying so, so the checks are counted from the simulator's report of
# every one, with the notifiers still acting (-tchk_xgen) as in a run without the report. Each
# check counts by the time it fired: in the load, at the capture edge (from the falling edge ahead
# of it to the one after it, the whole time scan_en is low) or in the unload. None is left out,
# not even a check on a pin that the flop does not use in that phase (D in shift, SCD in capture).
# The report does not name the pin, and the model's one notifier makes the flop unknown whichever
# pin failed. As in the other SDF runs, the 43 entries of the bond pad wires are not applied.
define capture_sdf_run
	$(call require,capture: no SDF,$(FINAL_DIR)/caisson_chip_$(2).sdf); \
	$(call require,capture: no reference run,$(CAPTURE_REFERENCE)); \
	$(call capture_run,$(1),$(CHECK_MODELS) $(BOND_PAD_MODEL),+sdf=$(FINAL_DIR)/caisson_chip_$(2).sdf +sdf_corner=$(3) \
		-tchk_report $(CHECKS_DIR)/$(1)/violations.tsv -tchk_xgen $(4)); \
	$(call require,capture: no timing check report,$(CHECKS_DIR)/$(1)/violations.tsv); \
	counts=$$(awk -F '\t' 'FNR == NR {if ($$0 ~ /^capture_tb: capture window from tick [0-9]+ to tick [0-9]+$$/) \
			{split($$0, words, " "); start = words[6]; end = words[9]} next} \
		FNR == 1 {header = $$0 == "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"; next} \
		NF != 8 || $$5 !~ /^[0-9]+$$/ || $$6 !~ /^[0-9]+$$/ {unread++; next} \
		{fired = $$5 > $$6 ? $$5 : $$6; if (fired < start) load++; else if (fired < end) edge++; else unload++} \
		fired >= start && fired < end && edge <= 5 {printf "$(1): %s failed in %s at tick %d, short by %d ps\n", $$4, $$2, fired, $$8 > "/dev/stderr"} \
		END {if (start == "" || !header || unread) print "unread"; else print load + 0, edge + 0, unload + 0}' \
		$(CHECKS_DIR)/$(1)/sim.log $(CHECKS_DIR)/$(1)/violations.tsv); \
	set -- $$counts; \
	if [ $$# -ne 3 ]; then echo "FAIL $(1): timing check report not read"; exit 1; fi; \
	echo "$(1): failed timing checks, $$1 in the load, $$2 at the capture edge, $$3 in the unload" | tee $(CHECKS_DIR)/$(1)/timing.log; \
	python3 checks/capture_compare.py $(1) $(SCAN_DEFINITION) $(CAPTURE_REFERENCE) $(CHECKS_DIR)/$(1)/result.txt \
		> $(CHECKS_DIR)/$(1)/compare.log; compared=$$?; \
	cat $(CHECKS_DIR)/$(1)/compare.log; \
	[ $$compared -eq 0 ] && [ $$1 -eq 0 ] && [ $$2 -eq 0 ] && [ $$3 -eq 0 ]
endef

# The slow corner at its maximum and the fast corner at its minimum delays, against the reference.
check-capture-sdf: sdf scan-definition $(GATE_MODEL_FILES)
	@$(capture_reference)
	@failed=0; \
	( $(call capture_sdf_run,capture_sdf_slow,slow,MAXIMUM,) ) || failed=1; \
	( $(call capture_sdf_run,capture_sdf_fast,fast,MINIMUM,) ) || failed=1; \
	test $$failed -eq 0

# The failing cases: the slow corner with a capture cycle of 4 ns, half the functional period at
# which the layout is closed, must fail on mismatches and on timing checks at the capture edge. A
# copy of the reference with its first known bit of chain 0 flipped, compared with the reference
# itself, must fail on exactly that bit.
check-capture-sdf-bad: sdf scan-definition $(GATE_MODEL_FILES)
	@$(capture_reference)
	@! ( $(call capture_sdf_run,capture_sdf_bad,slow,MAXIMUM,+capture_period_ns=$(CAPTURE_BAD_PERIOD)) )
	grep -Eq '^FAIL capture_sdf_bad: [1-9][0-9]* mismatches against the reference run' $(CHECKS_DIR)/capture_sdf_bad/compare.log
	grep -Eq ', [1-9][0-9]* at the capture edge,' $(CHECKS_DIR)/capture_sdf_bad/timing.log
	mkdir -p $(CHECKS_DIR)/capture_flipped
	awk '!flipped && $$1 == "unload" && $$2 == "0" {match($$3, /[01]/); \
		$$3 = substr($$3, 1, RSTART - 1) (1 - substr($$3, RSTART, 1)) substr($$3, RSTART + 1); flipped = 1} {print}' \
		$(CAPTURE_REFERENCE) > $(CHECKS_DIR)/capture_flipped/result.txt
	! python3 checks/capture_compare.py capture_flipped $(SCAN_DEFINITION) $(CHECKS_DIR)/capture_flipped/result.txt \
		$(CAPTURE_REFERENCE) > $(CHECKS_DIR)/capture_flipped/compare.log
	cat $(CHECKS_DIR)/capture_flipped/compare.log
	grep -q '^FAIL capture_flipped: 1 mismatches against the reference run' $(CHECKS_DIR)/capture_flipped/compare.log

# line-rate run of the testbench on the netlist, with the activity of four frame slots dumped
activity-workload: $(GATE_MODEL_FILES)
	@$(call require,activity: no netlist,$(NETLIST))
	rm -rf $(CHECKS_DIR)/workload && mkdir -p $(CHECKS_DIR)/workload
	printf '%s\n' $(GATE_MODELS) $(NETLIST) $(BENCH_FILES) checks/activity_window.sv > $(CHECKS_DIR)/workload/files.f
	$(GATE_SIM) -f $(CHECKS_DIR)/workload/files.f -I tb --top caisson_tb --top activity_window --timescale 1ns/1ps \
		-nospecify -notimingchecks +test=workload +seed=1 +period_ns=$(LAYOUT_CORE_PERIOD) +activity_vcd=$(CHECKS_DIR)/workload/activity.vcd \
		> $(CHECKS_DIR)/workload/sim.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/workload/sim.log; exit 1; }
	grep '^activity_window:' $(CHECKS_DIR)/workload/sim.log

# power_activity DIR,PERIOD,OPTIONS: the workload on the final netlist at PERIOD, with its activity
# in DIR/activity.saif; OPTIONS may start the count later and end the run early (+stop_ns)
define power_activity
	rm -rf $(1) && mkdir -p $(1); \
	printf '%s\n' $(GATE_MODELS) $(NETLIST) $(BENCH_FILES) checks/activity_stop.sv > $(1)/files.f; \
	$(GATE_SIM) -f $(1)/files.f -I tb --top caisson_tb --top activity_stop --timescale 1ns/1ps -nospecify -notimingchecks \
		+test=workload +seed=1 +period_ns=$(2) --activity $(1)/activity.saif --activity-scope caisson_tb.dut $(3) \
		> $(1)/workload.log 2>&1
endef
