BUILD ?= build
HOST_BUILD = $(BUILD)/host
HOST_SEED ?= 1
HOST_RTL = rtl/dma.sv rtl/dma_channel.sv rtl/dma_bufptr.sv rtl/dma_completion.sv rtl/dma_arbiter.sv \
	rtl/completion_queue.sv rtl/host_port.sv rtl/clock_gate.sv rtl/sync_2ff.sv \
	rtl/clocked_reset_sync.sv
HOST_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
HOST_LIBRARY = $(HOST_CELLS)/sg13g2_stdcell.v $(HOST_CELLS)/sg13g2_udp.v
HOST_BENCH = $(HOST_BUILD)/verilator/Vhost_tb

.PHONY: unit-host unit-host-verilator unit-host-sim

unit-host: unit-host-verilator unit-host-sim

$(HOST_BUILD)/files.f: tests/unit/host.mk
	mkdir -p $(HOST_BUILD)
	printf '%s\n' $(HOST_RTL) tests/unit/host_tb.sv > $@
	printf -- '-v %s\n' $(HOST_LIBRARY) >> $@

$(HOST_BENCH): $(HOST_RTL) tests/unit/host_tb.sv tests/unit/host.mk
	mkdir -p $(HOST_BUILD)
	verilator --binary --timing --assert -j 4 --output-split-cfuncs 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module host_tb -Mdir $(HOST_BUILD)/verilator \
		-o Vhost_tb $(HOST_RTL) tests/unit/host_tb.sv -v $(HOST_CELLS)/sg13g2_stdcell.v \
		-v $(HOST_CELLS)/sg13g2_udp.v > $(HOST_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 30 $(HOST_BUILD)/verilator_build.log; exit 1; }

# the planted fault (one corrupted staging word) must be reported
unit-host-verilator: $(HOST_BENCH)
	$(HOST_BENCH) +seed=$(HOST_SEED) > $(HOST_BUILD)/verilator.log 2>&1 \
		|| { tail -n 20 $(HOST_BUILD)/verilator.log; exit 1; }
	grep 'host_tb: ' $(HOST_BUILD)/verilator.log
	grep -q 'host_tb: PASS' $(HOST_BUILD)/verilator.log
	! $(HOST_BENCH) +seed=$(HOST_SEED) +plant > $(HOST_BUILD)/verilator_planted.log 2>&1
	grep 'host_tb: FAIL' $(HOST_BUILD)/verilator_planted.log

# SIM_RUN is the second simulator's compile-and-run command, taking -f FILE_LIST and --top NAME
unit-host-sim: $(HOST_BUILD)/files.f
	test -n '$(SIM_RUN)' || { echo 'SIM_RUN is not set'; exit 1; }
	$(SIM_RUN) -f $(HOST_BUILD)/files.f --top host_tb +seed=$(HOST_SEED) > $(HOST_BUILD)/sim.log 2>&1 \
		|| { tail -n 20 $(HOST_BUILD)/sim.log; exit 1; }
	grep 'host_tb: ' $(HOST_BUILD)/sim.log
	grep -q 'host_tb: PASS' $(HOST_BUILD)/sim.log
	! $(SIM_RUN) -f $(HOST_BUILD)/files.f --top host_tb +seed=$(HOST_SEED) +plant > $(HOST_BUILD)/sim_planted.log 2>&1
	grep 'host_tb: FAIL' $(HOST_BUILD)/sim_planted.log
