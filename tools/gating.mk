# Each unit that release 1.2 changes is proved equal to its release 1.1 form, unit by unit, with
# every new clock gate read as a load enable and the test enable held low. The release 1.1 RTL is
# taken from its release commit.
GATING_BASE = 607b398
GATING_DIR = $(BUILD)/gating
GATING_UNITS = dma redundancy config_regs spi_slave rx_frame stream_counters classifier timebase \
	rx_cdc_fifo rmii_rx mbist_ctrl sram_1p_256x32 sram_1p_256x64 sram_2p_512x32
GATING_CELLS = $(IHP_CELLS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(IHP_CELLS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
GATING_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(GATING_CELLS)))

# clock inputs of each unit
GATING_CLOCKS_dma = clk
GATING_CLOCKS_redundancy = clk
GATING_CLOCKS_config_regs = clk
GATING_CLOCKS_spi_slave = clk
GATING_CLOCKS_rx_frame = clk
GATING_CLOCKS_stream_counters = clk
GATING_CLOCKS_classifier = clk
GATING_CLOCKS_timebase = clk
GATING_CLOCKS_rx_cdc_fifo = write_clk, read_clk
GATING_CLOCKS_rmii_rx = clk
GATING_CLOCKS_mbist_ctrl = clk
GATING_CLOCKS_sram_1p_256x32 = clk
GATING_CLOCKS_sram_1p_256x64 = clk
GATING_CLOCKS_sram_2p_512x32 = clk

.PHONY: gating-equivalence gating-base

gating-equivalence: $(foreach unit,$(GATING_UNITS),$(GATING_DIR)/$(unit)/verdict.txt)
	@cat $^
	@! grep -v ' equivalent$$' $^

gating-base: $(GATING_DIR)/base/files.f

$(GATING_DIR)/base/files.f:
	rm -rf $(GATING_DIR)/base
	mkdir -p $(GATING_DIR)/base
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_DIR)/base
	sed 's|^|$(GATING_DIR)/base/|' $(GATING_DIR)/base/rtl/files.f > $@

# Both forms are synthesized alike, every register kept, and compared register by register. A
# unit whose clock gates are new has the test enable as a port that release 1.1 lacks: the proof
# holds it low, and the release 1.1 netlist gets it as an unread input. Where the RTL leaves a
# value open (an x), each side is compared as synthesis settled it.
$(GATING_DIR)/%/verdict.txt: $(GATING_DIR)/base/files.f $(RTL_FILES) tools/gating.mk tools/gating_synth.tcl tools/eqcheck_gating.yaml
	rm -rf $(GATING_DIR)/$*/in $(GATING_DIR)/$*/eqcheck.log
	mkdir -p $(GATING_DIR)/$*/in
	TMPDIR=/tmp gatesyn tools/gating_synth.tcl $* $(GATING_DIR)/$*/in/base.v $$(cat $(GATING_DIR)/base/files.f) \
		> $(GATING_DIR)/$*/base.log 2>&1 || { tail -n 20 $(GATING_DIR)/$*/base.log; exit 1; }
	TMPDIR=/tmp gatesyn tools/gating_synth.tcl $* $(GATING_DIR)/$*/in/gated.v $(RTL_FILES) \
		> $(GATING_DIR)/$*/gated.log 2>&1 || { tail -n 20 $(GATING_DIR)/$*/gated.log; exit 1; }
	held=""; if grep -qw 'scan_en' $(GATING_DIR)/$*/in/gated.v; then held="scan_en: 0"; fi; \
	if [ -n "$$held" ] && ! grep -qw 'scan_en' $(GATING_DIR)/$*/in/base.v; then \
		sed -i -E '0,/^module $*\(/s//module $*(scan_en, /' $(GATING_DIR)/$*/in/base.v; \
		sed -i -E '0,/^(\s*)(input|output)/s//\1input scan_en;\n\1\2/' $(GATING_DIR)/$*/in/base.v; \
	fi; \
	sed -e 's|@LIBERTY@|$(GATING_LIBERTY)|' -e 's|@CLOCKS@|$(GATING_CLOCKS_$*)|' \
		-e 's|@TOP@|$*|' -e "s|@HELD@|$$held|" tools/eqcheck_gating.yaml > $(GATING_DIR)/$*/job.yaml
	(cd $$(realpath $(GATING_DIR)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	verdict=$$(grep -m1 -E 'Verdict' $(GATING_DIR)/$*/eqcheck.log); \
	if [ $$status -eq 0 ]; then echo "$*: equivalent" > $@; \
	else echo "$*: exit $$status, $$verdict" > $@; fi
