# Each unit that release 1.3 changes is proved equal to its release 1.2 form, both synthesized alike
# and compared register by register, with the clock gates read as load enables. The release 1.2
# RTL is taken from its release commit.
SPEED_BASE = 967929b
SPEED_DIR = $(BUILD)/speed_equivalence
SPEED_UNITS = caisson_core
SPEED_CLOCKS_caisson_core = core_clk, rmii_a_ref_clk, rmii_b_ref_clk, tck

.PHONY: speed-equivalence

speed-equivalence: $(foreach unit,$(SPEED_UNITS),$(SPEED_DIR)/$(unit)/verdict.txt)
	@cat $^
	@! grep -v ' equivalent$$' $^

$(SPEED_DIR)/base/files.f:
	rm -rf $(SPEED_DIR)/base
	mkdir -p $(SPEED_DIR)/base
	git archive $(SPEED_BASE) rtl | tar -x -C $(SPEED_DIR)/base
	sed 's|^|$(SPEED_DIR)/base/|' $(SPEED_DIR)/base/rtl/files.f > $@

$(SPEED_DIR)/%/verdict.txt: $(SPEED_DIR)/base/files.f $(RTL_FILES) tools/speed.mk tools/gating_synth.tcl tools/eqcheck_gating.yaml
	rm -rf $(SPEED_DIR)/$*/in $(SPEED_DIR)/$*/eqcheck.log
	mkdir -p $(SPEED_DIR)/$*/in
	TMPDIR=/tmp gatesyn tools/gating_synth.tcl $* $(SPEED_DIR)/$*/in/base.v $$(cat $(SPEED_DIR)/base/files.f) \
		> $(SPEED_DIR)/$*/base.log 2>&1 || { tail -n 20 $(SPEED_DIR)/$*/base.log; exit 1; }
	TMPDIR=/tmp gatesyn tools/gating_synth.tcl $* $(SPEED_DIR)/$*/in/changed.v $(RTL_FILES) \
		> $(SPEED_DIR)/$*/changed.log 2>&1 || { tail -n 20 $(SPEED_DIR)/$*/changed.log; exit 1; }
	sed -e 's|@LIBERTY@|$(GATING_LIBERTY)|' -e 's|@CLOCKS@|$(SPEED_CLOCKS_$*)|' -e 's|@TOP@|$*|' -e 's|@HELD@||' \
		-e 's|in/gated.v|in/changed.v|' tools/eqcheck_gating.yaml > $(SPEED_DIR)/$*/job.yaml
	(cd $$(realpath $(SPEED_DIR)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	verdict=$$(grep -m1 -E 'Verdict' $(SPEED_DIR)/$*/eqcheck.log); \
	if [ $$status -eq 0 ]; then echo "$*: equivalent" > $@; \
	else echo "$*: exit $$status, $$verdict" > $@; fi
