# Unit testbench of the redundancy unit. SIM_RUN is the second simulator's
# compile-and-run command, taking -f FILE_LIST and --top NAME.

REDUNDANCY_BUILD := build/redundancy/unit
REDUNDANCY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

REDUNDANCY_SOURCES := \
	rtl/sync_2ff.sv \
	rtl/clocked_reset_sync.sv \
	rtl/clock_gate.sv \
	rtl/redundancy.sv \
	tests/unit/redundancy_tb.sv

REDUNDANCY_MODELS := \
	$(REDUNDANCY_CELLS)/sg13g2_stdcell.v \
	$(REDUNDANCY_CELLS)/sg13g2_udp.v

REDUNDANCY_PASS := ^redundancy: [0-9]+ passed, 0 failed$$

.PHONY: unit-redundancy unit-redundancy-verilator unit-redundancy-sim unit-redundancy-planted

unit-redundancy: unit-redundancy-verilator unit-redundancy-sim unit-redundancy-planted

$(REDUNDANCY_BUILD)/redundancy.f: $(REDUNDANCY_SOURCES) tests/unit/redundancy.mk
	mkdir -p $(REDUNDANCY_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(REDUNDANCY_MODELS) $(REDUNDANCY_SOURCES) > $@

$(REDUNDANCY_BUILD)/obj/Vredundancy_tb: $(REDUNDANCY_BUILD)/redundancy.f
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module redundancy_tb -Mdir $(REDUNDANCY_BUILD)/obj -f $<

unit-redundancy-verilator: $(REDUNDANCY_BUILD)/obj/Vredundancy_tb
	$< > $(REDUNDANCY_BUILD)/verilator.log 2>&1; status=$$?; cat $(REDUNDANCY_BUILD)/verilator.log; test $$status -eq 0
	grep -qE '$(REDUNDANCY_PASS)' $(REDUNDANCY_BUILD)/verilator.log

unit-redundancy-sim: $(REDUNDANCY_BUILD)/redundancy.f
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	$(SIM_RUN) -f $(REDUNDANCY_BUILD)/redundancy.f --top redundancy_tb > $(REDUNDANCY_BUILD)/sim.log 2>&1; status=$$?; cat $(REDUNDANCY_BUILD)/sim.log; test $$status -eq 0
	grep -qE '$(REDUNDANCY_PASS)' $(REDUNDANCY_BUILD)/sim.log

# the history SRAM drops the first commit write: the testbench has to fail
unit-redundancy-planted: $(REDUNDANCY_BUILD)/obj/Vredundancy_tb
	! $< +plant > $(REDUNDANCY_BUILD)/planted.log 2>&1
	grep -q '^FAIL' $(REDUNDANCY_BUILD)/planted.log
