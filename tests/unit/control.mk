# Unit testbench of the control and test units. SIM_RUN is the second
# simulator's compile-and-run command, taking -f FILE_LIST and --top NAME.

CONTROL_BUILD := build/control
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

CONTROL_SOURCES := \
	rtl/sync_2ff.sv \
	rtl/reset_sync.sv \
	rtl/clocked_reset_sync.sv \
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

.PHONY: unit-control unit-control-verilator unit-control-sim unit-control-planted unit-control-mutants

unit-control: unit-control-verilator unit-control-sim unit-control-planted unit-control-mutants

$(CONTROL_BUILD)/control.f: $(CONTROL_SOURCES) tests/unit/control.mk
	mkdir -p $(CONTROL_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(CONTROL_MODELS) $(CONTROL_SOURCES) > $@

VERILATOR_UNIT := verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
CONTROL_VERILATOR := $(VERILATOR_UNIT) --top-module control_tb

$(CONTROL_BUILD)/obj/Vcontrol_tb: $(CONTROL_BUILD)/control.f
	$(CONTROL_VERILATOR) -Mdir $(CONTROL_BUILD)/obj -f $<

# the time base's saturation, a top of its own in the same file
$(CONTROL_BUILD)/saturation/Vtimebase_saturation_tb: $(CONTROL_BUILD)/control.f
	$(VERILATOR_UNIT) --top-module timebase_saturation_tb -Mdir $(@D) -f $<

unit-control-verilator: $(CONTROL_BUILD)/obj/Vcontrol_tb $(CONTROL_BUILD)/saturation/Vtimebase_saturation_tb
	$< > $(CONTROL_BUILD)/verilator.log 2>&1; status=$$?; cat $(CONTROL_BUILD)/verilator.log; test $$status -eq 0
	grep -q 'control_tb: PASS' $(CONTROL_BUILD)/verilator.log
	$(CONTROL_BUILD)/saturation/Vtimebase_saturation_tb > $(CONTROL_BUILD)/saturation.log 2>&1; status=$$?; \
		cat $(CONTROL_BUILD)/saturation.log; test $$status -eq 0
	grep -q 'timebase_saturation_tb: PASS' $(CONTROL_BUILD)/saturation.log

unit-control-sim: $(CONTROL_BUILD)/control.f
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	$(SIM_RUN) -f $(CONTROL_BUILD)/control.f --top control_tb > $(CONTROL_BUILD)/sim.log 2>&1; status=$$?; cat $(CONTROL_BUILD)/sim.log; test $$status -eq 0
	grep -q 'control_tb: PASS' $(CONTROL_BUILD)/sim.log
	$(SIM_RUN) -f $(CONTROL_BUILD)/control.f --top timebase_saturation_tb > $(CONTROL_BUILD)/saturation_sim.log 2>&1; status=$$?; \
		cat $(CONTROL_BUILD)/saturation_sim.log; test $$status -eq 0
	grep -q 'timebase_saturation_tb: PASS' $(CONTROL_BUILD)/saturation_sim.log

# two planted memory faults during the run that must pass: the testbench has to fail
unit-control-planted: $(CONTROL_BUILD)/obj/Vcontrol_tb
	! $< +plant > $(CONTROL_BUILD)/planted.log 2>&1
	grep 'control_tb: FAIL' $(CONTROL_BUILD)/planted.log

# Mutants that the system testbench misses. Each one is a sed edit on a copy of one RTL file,
# which must differ from the original in exactly one line. The bench must then fail in both
# simulators with the message of the check written for that mutant.
CONTROL_MUTANTS := 8 107

mutant_8_file    := rtl/mbist_ctrl.sv
mutant_8_edit    := /if (accept) begin/,/end/ s/element\( *\)<= 3'd0;/element\1<= 3'd4;/
mutant_8_message := error: march order

mutant_107_file    := rtl/config_regs.sv
mutant_107_edit    := s/overflow_b_enable\( *\)= overflow_b || write_to(OVERFLOW_B);/overflow_b_enable\1= ~(overflow_b || write_to(OVERFLOW_B));/
mutant_107_message := error: overflow counter B

MUTANT_LISTS   := $(CONTROL_MUTANTS:%=$(CONTROL_BUILD)/mutant_%/control.f)
MUTANT_BENCHES := $(CONTROL_MUTANTS:%=$(CONTROL_BUILD)/mutant_%/obj/Vcontrol_tb)
MUTANT_RUNS    := $(CONTROL_MUTANTS:%=unit-control-mutant-%)

.PHONY: $(MUTANT_RUNS)

unit-control-mutants: $(MUTANT_RUNS)

$(MUTANT_LISTS): $(CONTROL_BUILD)/mutant_%/control.f: $(CONTROL_BUILD)/control.f
	mkdir -p $(@D)
	sed -e "$(mutant_$*_edit)" $(mutant_$*_file) > $(@D)/$(notdir $(mutant_$*_file))
	test "$$(diff $(mutant_$*_file) $(@D)/$(notdir $(mutant_$*_file)) | grep -c '^>')" -eq 1
	sed 's|^$(mutant_$*_file)$$|$(@D)/$(notdir $(mutant_$*_file))|' $< > $@
	grep -qx '$(@D)/$(notdir $(mutant_$*_file))' $@

$(MUTANT_BENCHES): $(CONTROL_BUILD)/mutant_%/obj/Vcontrol_tb: $(CONTROL_BUILD)/mutant_%/control.f
	$(CONTROL_VERILATOR) -Mdir $(@D) -f $< > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

$(MUTANT_RUNS): unit-control-mutant-%: $(CONTROL_BUILD)/mutant_%/obj/Vcontrol_tb
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	! $< > $(CONTROL_BUILD)/mutant_$*/verilator.log 2>&1
	grep 'control_tb: FAIL' $(CONTROL_BUILD)/mutant_$*/verilator.log
	grep '$(mutant_$*_message)' $(CONTROL_BUILD)/mutant_$*/verilator.log
	! $(SIM_RUN) -f $(CONTROL_BUILD)/mutant_$*/control.f --top control_tb > $(CONTROL_BUILD)/mutant_$*/sim.log 2>&1
	grep 'control_tb: FAIL' $(CONTROL_BUILD)/mutant_$*/sim.log
	grep '$(mutant_$*_message)' $(CONTROL_BUILD)/mutant_$*/sim.log
