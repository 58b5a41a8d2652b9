# Unit testbench of the control and test units. SIM_RUN is the second
# simulator's compile-and-run command, taking -f FILE_LIST and --top NAME.

CONTROL_BUILD := build/control
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

CONTROL_SOURCES := \
	rtl/sync_2ff.sv \
	rtl/reset_sync.sv \
	rtl/clock_gate.sv \
	rtl/clock_mux.sv \
	rtl/mbist_collar.sv \
	rtl/sram_2p_512x32.sv \
	rtl/sram_1p_256x64.sv \
	rtl/sram_1p_256x32.sv \
	rtl/timebase.sv \
	rtl/spi_slave.sv \
	rtl/config_regs.sv \
	rtl/jtag_tap.sv \
	rtl/mbist_ctrl.sv \
	tests/unit/control_tb.sv

CONTROL_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(CELL_MODELS)/sg13g2_udp.v

.PHONY: unit-control unit-control-verilator unit-control-sim unit-control-planted

unit-control: unit-control-verilator unit-control-sim unit-control-planted

$(CONTROL_BUILD)/control.f: $(CONTROL_SOURCES) tests/unit/control.mk
	mkdir -p $(CONTROL_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(CONTROL_MODELS) $(CONTROL_SOURCES) > $@

$(CONTROL_BUILD)/obj/Vcontrol_tb: $(CONTROL_BUILD)/control.f
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module control_tb -Mdir $(CONTROL_BUILD)/obj -f $<

unit-control-verilator: $(CONTROL_BUILD)/obj/Vcontrol_tb
	$< > $(CONTROL_BUILD)/verilator.log 2>&1; status=$$?; cat $(CONTROL_BUILD)/verilator.log; test $$status -eq 0
	grep -q 'control_tb: PASS' $(CONTROL_BUILD)/verilator.log

unit-control-sim: $(CONTROL_BUILD)/control.f
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	$(SIM_RUN) -f $(CONTROL_BUILD)/control.f --top control_tb > $(CONTROL_BUILD)/sim.log 2>&1; status=$$?; cat $(CONTROL_BUILD)/sim.log; test $$status -eq 0
	grep -q 'control_tb: PASS' $(CONTROL_BUILD)/sim.log

# two planted memory faults during the run that must pass: the testbench has to fail
unit-control-planted: $(CONTROL_BUILD)/obj/Vcontrol_tb
	! $< +plant > $(CONTROL_BUILD)/planted.log 2>&1
	grep 'control_tb: FAIL' $(CONTROL_BUILD)/planted.log
