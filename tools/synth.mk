SYNTH_DIR = $(BUILD)/synth
EQ_DIR = $(BUILD)/eq
SYNTH_NETLIST = $(SYNTH_DIR)/caisson_chip.v
SYNTH_SDC = $(SYNTH_DIR)/caisson_chip.sdc
EQ_NETLIST ?= $(BUILD)/place/caisson_chip.v

IHP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBERTY = $(IHP_CELLS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_CELLS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(IHP_CELLS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CONSTRAINT_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)
SYNTH_MODES = func shift capture mbist tap flow

.PHONY: synth synth-counts synth-timing equivalence

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(RTL_FILES) rtl/files.f tools/synth.tcl constraints/func.sdc $(wildcard constraints/*.tcl)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

# the flow's constraints beside the netlist, with the files that they source
$(SYNTH_SDC): $(CONSTRAINT_FILES)
	mkdir -p $(SYNTH_DIR)/constraints
	cp constraints/flow.sdc constraints/*.tcl $(SYNTH_DIR)/constraints/
	printf 'source [file join [file dirname [file normalize [info script]]] constraints flow.sdc]\n' > $@

synth-counts: $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) tools/unit_counts.tcl
	NETLIST=$(SYNTH_NETLIST) LIBERTY="$(SLOW_LIBERTY)" sta -no_splash -exit tools/unit_counts.tcl > $@.new
	mv $@.new $@
	cat $@

# each mode's constraints on the synthesized netlist, slow corner, ideal clocks
synth-timing: $(foreach mode,$(SYNTH_MODES),$(SYNTH_DIR)/timing_$(mode).txt)

$(SYNTH_DIR)/timing_%.txt: $(SYNTH_NETLIST) $(CONSTRAINT_FILES) tools/synth_timing.tcl
	NETLIST=$(SYNTH_NETLIST) LIBERTY="$(SLOW_LIBERTY)" SDC=constraints/$*.sdc \
		sta -no_splash -exit tools/synth_timing.tcl > $@.new 2>&1
	mv $@.new $@
	grep -E '^(mode|Warning|Error|clock group)' $@

# The netlist is proved in two jobs: the RTL against the synthesized netlist, guided by the
# synthesis stages, then the synthesized netlist against EQ_NETLIST with scan held off. eqcheck
# refuses paths through links and inputs in its own folder, so each job runs in the real folder
# with its inputs one level below. Only exit code 0 passes.
EQ_CLOCKS = core_clk, rmii_a_ref_clk, rmii_b_ref_clk, tck
EQ_HELD = scan_en test_mode
EQ_IGNORED = sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8, sg13g2_decap_4, sg13g2_decap_8, \
	sg13g2_antennanp, sg13g2_Corner, sg13g2_Filler200, sg13g2_Filler400, sg13g2_Filler1000, sg13g2_Filler2000, \
	sg13g2_Filler4000, sg13g2_Filler10000, bondpad_70x70
EQ_X_FINDINGS = '^(x|undriven|full_case|parallel_case) '
empty =
space = $(empty) $(empty)
comma = ,
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBERTY)))
EQ_CONSTANTS = $(subst |,$(space),$(subst $(space),$(comma)$(space),$(foreach port,$(EQ_HELD),$(port):|0)))

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck_rtl.yaml tools/eqcheck_layout.yaml tools/eqcheck_hold.tcl
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/rtl/in $(EQ_DIR)/layout/in
	gatesyn ref --top caisson_chip $(addprefix --lib ,$(SLOW_LIBERTY)) --threads 4 \
		-o $(EQ_DIR)/rtl/in/reference.v --findings $(EQ_DIR)/rtl/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/rtl/reference.log 2>&1 \
		|| { tail -n 30 $(EQ_DIR)/rtl/reference.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQ_DIR)/rtl/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/rtl/in/stages
	x_rule=free; if grep -qE $(EQ_X_FINDINGS) $(EQ_DIR)/rtl/in/findings.txt; then x_rule=dont_care; fi; \
	sed -e 's|@LIBERTY@|$(EQ_LIBERTY)|' -e 's|@CLOCKS@|$(EQ_CLOCKS)|' -e "s|@GOLDEN_X@|$$x_rule|" \
		tools/eqcheck_rtl.yaml > $(EQ_DIR)/rtl/job.yaml
	cp $(SYNTH_NETLIST) $(EQ_DIR)/layout/in/synthesized.v
	cp $(EQ_NETLIST) $(EQ_DIR)/layout/in/netlist.v
	tclsh tools/eqcheck_hold.tcl $(EQ_DIR)/layout/in/synthesized.v $(EQ_HELD)
	tclsh tools/eqcheck_hold.tcl $(EQ_DIR)/layout/in/netlist.v $(EQ_HELD)
	sed -e 's|@LIBERTY@|$(EQ_LIBERTY)|' -e 's|@CLOCKS@|$(EQ_CLOCKS)|' -e 's|@HELD@|$(EQ_CONSTANTS)|' \
		-e 's|@IGNORED@|$(EQ_IGNORED)|' tools/eqcheck_layout.yaml > $(EQ_DIR)/layout/job.yaml
	for step in rtl layout; do \
		(cd $$(realpath $(EQ_DIR)/$$step) && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
		echo "$$step: $$(grep -E 'Verdict' $(EQ_DIR)/$$step/eqcheck.log)"; \
		if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
