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
GATE_MODELS = $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v $(filter-out %/sg13g2_stdcell.v,$(CHECK_MODELS))

.PHONY: check-scan-shift check-scan-shift-bad check-mbist check-mbist-bad activity-workload

# Flop and latch outputs get 100 ps in a copy of the cell models. The clock tree's buffers have no
# delay in the simulator, so without it a register behind more buffers takes its neighbour's new value.
$(CHECKS_DIR)/sg13g2_stdcell_qdelay.v: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(CHECKS_DIR)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
		-e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@
	grep -q 'buf #0.1 (Q,' $@

# scan_shift RUN,CHAINS,NETLIST: chain lengths and balance from the chain file, then the shift
define scan_shift
	$(call require,scan shift: no chain file,$(2)); \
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

check-scan-shift: $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v
	@$(call scan_shift,scan_shift,$(CHAINS),$(NETLIST))

# The bad case drops the tenth flop of chain 0 from a copy of the chain file and lowers its count,
# so the netlist's chain 0 shifts one cycle longer than the file says.
check-scan-shift-bad: $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v
	@$(call require,scan shift: no chain file,$(CHAINS))
	awk '/^chain 0 /{$$5 = $$5 - 1; inside = 1; print; next} inside && /^ *flop / && ++flops == 10 {next} \
		/^end/{inside = 0} {print}' $(CHAINS) > $(CHECKS_DIR)/scan_chains_short.txt
	@! ( $(call scan_shift,scan_shift_bad,$(CHECKS_DIR)/scan_chains_short.txt,$(NETLIST)) )
	grep -Eq '^scan_shift_tb: chain 0, [0-9]+ flops, .*, [1-9][0-9]* mismatches' $(CHECKS_DIR)/scan_shift_bad/sim.log

# mbist_run RUN,NETLIST,PLUSARGS: reset, MBIST_START and MBIST_STATUS over the TAP
define mbist_run
	$(call require,mbist: no netlist,$(2)); \
	rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1); \
	printf '%s\n' $(GATE_MODELS) $(2) checks/mbist_tap_tb.sv > $(CHECKS_DIR)/$(1)/files.f; \
	$(GATE_SIM) -f $(CHECKS_DIR)/$(1)/files.f --top mbist_tap_tb -notimingchecks $(3) \
		> $(CHECKS_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	grep 'mbist_tap_tb:' $(CHECKS_DIR)/$(1)/sim.log || tail -n 5 $(CHECKS_DIR)/$(1)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^mbist_tap_tb: PASS' $(CHECKS_DIR)/$(1)/sim.log
endef

check-mbist: $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v
	@$(call mbist_run,mbist,$(NETLIST),)

# With port A out of soft reset the start must be refused, so the run never reports done.
check-mbist-bad: $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v
	@! ( $(call mbist_run,mbist_bad,$(NETLIST),+release_port_a) )
	grep -q '^mbist_tap_tb: MBIST_STATUS 8000 .* done 0 .* refused 1' $(CHECKS_DIR)/mbist_bad/sim.log

# line-rate run of the testbench on the netlist, with the activity of four frame slots dumped
activity-workload: $(CHECKS_DIR)/sg13g2_stdcell_qdelay.v
	@$(call require,activity: no netlist,$(NETLIST))
	rm -rf $(CHECKS_DIR)/workload && mkdir -p $(CHECKS_DIR)/workload
	printf '%s\n' $(GATE_MODELS) $(NETLIST) $(BENCH_FILES) checks/activity_window.sv > $(CHECKS_DIR)/workload/files.f
	$(GATE_SIM) -f $(CHECKS_DIR)/workload/files.f -I tb --top caisson_tb --top activity_window --timescale 1ns/1ps \
		-nospecify -notimingchecks +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) +activity_vcd=$(CHECKS_DIR)/workload/activity.vcd \
		> $(CHECKS_DIR)/workload/sim.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/workload/sim.log; exit 1; }
	grep '^activity_window:' $(CHECKS_DIR)/workload/sim.log
