# Unit testbench of the network front end. SIM_RUN is the second simulator's
# compile-and-run command, taking -f FILE_LIST and --top NAME.

FRONTEND_BUILD := build/frontend
FRONTEND_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

FRONTEND_SOURCES := \
	rtl/sync_2ff.sv \
	rtl/reset_sync.sv \
	rtl/clocked_reset_sync.sv \
	rtl/clock_gate.sv \
	rtl/crc32_word.sv \
	rtl/rmii_rx.sv \
	rtl/rx_cdc_fifo.sv \
	rtl/rx_frame.sv \
	rtl/classifier.sv \
	rtl/stream_counters.sv \
	tests/unit/frontend_tb.sv

FRONTEND_MODELS := \
	$(FRONTEND_CELLS)/sg13g2_stdcell.v \
	$(FRONTEND_CELLS)/sg13g2_udp.v

.PHONY: unit-frontend unit-frontend-verilator unit-frontend-sim unit-frontend-planted

unit-frontend: unit-frontend-verilator unit-frontend-sim unit-frontend-planted

$(FRONTEND_BUILD)/frontend.f: $(FRONTEND_SOURCES) tests/unit/frontend.mk
	mkdir -p $(FRONTEND_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(FRONTEND_MODELS) $(FRONTEND_SOURCES) > $@

$(FRONTEND_BUILD)/obj/Vfrontend_tb: $(FRONTEND_BUILD)/frontend.f
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module frontend_tb -Mdir $(FRONTEND_BUILD)/obj -f $<

unit-frontend-verilator: $(FRONTEND_BUILD)/obj/Vfrontend_tb
	$< > $(FRONTEND_BUILD)/verilator.log 2>&1; status=$$?; cat $(FRONTEND_BUILD)/verilator.log; test $$status -eq 0
	grep -q 'frontend_tb: PASS' $(FRONTEND_BUILD)/verilator.log

unit-frontend-sim: $(FRONTEND_BUILD)/frontend.f
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	$(SIM_RUN) -f $(FRONTEND_BUILD)/frontend.f --top frontend_tb > $(FRONTEND_BUILD)/sim.log 2>&1; status=$$?; cat $(FRONTEND_BUILD)/sim.log; test $$status -eq 0
	grep -q 'frontend_tb: PASS' $(FRONTEND_BUILD)/sim.log

# one byte of a good frame flipped after its fcs is made: the testbench has to fail
unit-frontend-planted: $(FRONTEND_BUILD)/obj/Vfrontend_tb
	! $< +plant > $(FRONTEND_BUILD)/planted.log 2>&1
	grep 'frontend_tb: FAIL' $(FRONTEND_BUILD)/planted.log
