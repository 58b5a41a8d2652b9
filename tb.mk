BUILD ?= build
RTL_FILES ?= $(shell cat rtl/files.f)
BENCH_BUILD = $(BUILD)/tb
BENCH_SEED ?= 1
BENCH_PERIOD ?= 8.511
BENCH_RUNS = workload first_wrap_restart bad_copy reset_port_a reset_port_b clock_stop reset_chip max_frames \
	backpressure spi_traffic mbist review_cases
BENCH_FILES = tb/caisson_pins.sv model/reference_model.sv tb/caisson_tb_pkg.sv tb/caisson_bfm_pkg.sv \
	tb/caisson_test_pkg.sv tb/host_sink.sv tb/caisson_tb.sv

# kit models, read where the kit is installed. The two-port macro's model is the bench's own
# (tb/sram_2p_512x32_model.sv): the kit's core model with a stuck cell that the mbist run can
# switch on. It stands in for the kit's RM_IHPSG13_2P_512x32_c2_bm_bist.v here and, as a file of
# the bench in design.json, in the sign-off's bench. It is kept out of BENCH_FILES, which the
# gate-level activity run compiles beside the kit's own macro models.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MACRO_MODELS = tb/sram_2p_512x32_model.sv
KIT_MODELS = $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_MACRO_MODELS)
KIT_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

BENCH_BINARY = $(BENCH_BUILD)/verilator/Vcaisson_tb

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MACRO_MODELS) tb/caisson_fault_pkg.svh tb.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN --top-module caisson_tb -Itb \
		-Mdir $(BENCH_BUILD)/verilator -o Vcaisson_tb $(KIT_MODELS) $(addprefix -v ,$(KIT_CELLS)) \
		$(RTL_FILES) $(BENCH_FILES) > $(BENCH_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 30 $(BENCH_BUILD)/verilator_build.log; exit 1; }

# one run: its last line must be BENCH PASS
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
		grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
		|| { grep -m 20 -E 'MISS|Error' $(BENCH_BUILD)/$*.log; echo "run $* failed, see $(BENCH_BUILD)/$*.log"; exit 1; }

bench: $(BENCH_BINARY)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory bench-$$run > /dev/null 2>&1 && echo "$$run: pass" || { echo "$$run: FAIL"; failed="$$failed $$run"; }; \
	done; \
	grep -h '^FIGURE' $(BENCH_BUILD)/*.log; \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }
