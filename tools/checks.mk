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
