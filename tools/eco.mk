# Release 1.4 as a functional ECO on release 1.3's routed database. The patch under eco/ is applied
# to a copy of the sources in the build folder, the copy is synthesized as release 1.3 was, and the
# layout stage copies the changed registers' cones into release 1.3's final database.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/time_base.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_DIR)/synth/caisson_chip.v
ECO_FINAL = $(ECO_DIR)/final

.PHONY: eco-sources eco-synth eco-patch eco eco-gds eco-force

eco-sources: $(ECO_SRC)/stamp.sha256

eco-synth: $(ECO_NETLIST)

eco-patch: $(ECO_DIR)/patch.tcl

eco: $(ECO_FINAL)/caisson_chip.def

eco-gds: $(ECO_FINAL)/caisson_chip.gds

eco-force:

# the whole project but its build folder, so that the own checks can run in the copy
ECO_SOURCE_FILES = $(shell find . -path ./build -prune -o -path ./.git -prune -o -type f -print | sort)

# the patched copy, remade only when the sources or the patch change in content
$(ECO_DIR)/sources.sha256: $(ECO_SOURCE_FILES) $(ECO_PATCH) eco/design.py eco-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out eco-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/stamp.sha256: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design.py $(ECO_SRC) $(ECO_DIR)
	cp $< $@

# the patched RTL by content, so that a change to the bench alone leaves the netlist
$(ECO_DIR)/rtl.sha256: $(ECO_SRC)/stamp.sha256 pnr-force
	@sha256sum $(ECO_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_DIR)/rtl.sha256 tools/synth.tcl constraints/func.sdc $(wildcard constraints/*.tcl)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	TMPDIR=/tmp gatesyn tools/synth.tcl $(ECO_DIR)/synth $(ECO_RTL_FILES) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_DIR)/synth/synth.log

# Cones stop at the outputs of modules that the new synthesis left as release 1.3's made them.
$(ECO_DIR)/patch.tcl: $(ECO_NETLIST) $(FINAL_DIR)/caisson_chip.v $(SYNTH_NETLIST) eco/registers.txt flow/eco_cones.py
	python3 flow/eco_cones.py $(FINAL_DIR)/caisson_chip.v $(ECO_NETLIST) $(SYNTH_NETLIST) \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lef eco/registers.txt $@.new > $(ECO_DIR)/patch.log \
		|| { cat $(ECO_DIR)/patch.log; exit 1; }
	mv $@.new $@
	cat $(ECO_DIR)/patch.log

ECO_LAYOUT_INPUTS = $(ECO_DIR)/patch.tcl $(FINAL_DIR)/caisson_chip.odb $(FINAL_DIR)/caisson_chip.spef \
	$(FINAL_DIR)/scan_chains.txt $(ROUTE_COMMON) flow/eco_time_base.tcl flow/eco_clock.tcl \
	flow/eco_scan.tcl flow/spares.tcl

$(ECO_FINAL)/inputs.sha256: $(ECO_LAYOUT_INPUTS) pnr-force
	$(content_stamp)

$(ECO_FINAL)/caisson_chip.odb $(ECO_FINAL)/caisson_chip.def $(ECO_FINAL)/caisson_chip.v &: $(ECO_FINAL)/inputs.sha256
	$(call run_stage,$(ECO_FINAL),flow/eco_time_base.tcl,eco.log,ECO_START=$(BUILD) NETLIST=$(ECO_NETLIST))
	cat $(ECO_FINAL)/summary.rpt

# Each unit that the patch leaves alone is proved equal to its release 1.3 form, both synthesized
# alike from the frozen sources and from the patched copy, and compared register by register.
# The four changed units are judged against the new RTL by the sign-off's own proof instead.
ECO_EQ_DIR = $(ECO_DIR)/unit_equivalence
ECO_CHANGED_UNITS = caisson_chip caisson_core config_regs jtag_tap timebase
ECO_UNITS = $(filter-out $(ECO_CHANGED_UNITS),$(basename $(notdir $(RTL_FILES))))

.PHONY: eco-equivalence

eco-equivalence: $(foreach unit,$(ECO_UNITS),$(ECO_EQ_DIR)/$(unit)/verdict.txt)
	@cat $^
	@! grep -v ' equivalent$$' $^

$(ECO_EQ_DIR)/%/verdict.txt: $(ECO_SRC)/stamp.sha256 $(RTL_FILES) tools/eco.mk tools/gating_synth.tcl tools/eqcheck_gating.yaml
	rm -rf $(ECO_EQ_DIR)/$*/in $(ECO_EQ_DIR)/$*/eqcheck.log
	mkdir -p $(ECO_EQ_DIR)/$*/in
	TMPDIR=/tmp gatesyn tools/gating_synth.tcl $* $(ECO_EQ_DIR)/$*/in/base.v $(RTL_FILES) \
		> $(ECO_EQ_DIR)/$*/base.log 2>&1 || { tail -n 20 $(ECO_EQ_DIR)/$*/base.log; exit 1; }
	TMPDIR=/tmp gatesyn tools/gating_synth.tcl $* $(ECO_EQ_DIR)/$*/in/patched.v $(ECO_RTL_FILES) \
		> $(ECO_EQ_DIR)/$*/patched.log 2>&1 || { tail -n 20 $(ECO_EQ_DIR)/$*/patched.log; exit 1; }
	clocks=$$(grep -oE 'input\s+(logic|wire)?\s*(\[[^]]*\])?\s*\w*clk\w*\b' rtl/$*.sv | awk '{print $$NF}' \
		| grep -vx spi_sclk | paste -sd, | sed 's/,/, /g'); \
	sed -e 's|@LIBERTY@|$(GATING_LIBERTY)|' -e "s|@CLOCKS@|$$clocks|" -e 's|@TOP@|$*|' -e 's|@HELD@||' \
		-e 's|in/gated.v|in/patched.v|' tools/eqcheck_gating.yaml > $(ECO_EQ_DIR)/$*/job.yaml
	(cd $$(realpath $(ECO_EQ_DIR)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	verdict=$$(grep -m1 -E 'Verdict' $(ECO_EQ_DIR)/$*/eqcheck.log); \
	if [ $$status -eq 0 ]; then echo "$*: equivalent" > $@; \
	else echo "$*: exit $$status, $$verdict" > $@; fi

# The ECO's GDS: its DEF merged with the cells' layouts, then release 1.3's seal ring and fill,
# with the fill drawn again only around what the ECO changed.
ECO_GDS_INPUTS = $(ECO_FINAL)/caisson_chip.def $(GDS_DIR)/merged.gds $(FINAL_DIR)/caisson_chip.gds \
	$(GDS_DIR)/sealring.gds flow/gds.py flow/eco_fill.py

$(ECO_DIR)/gds/inputs.sha256: $(ECO_GDS_INPUTS) pnr-force
	$(content_stamp)

$(ECO_FINAL)/caisson_chip.gds: $(ECO_DIR)/gds/inputs.sha256
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/caisson_chip.def $(ECO_DIR)/gds/merged.gds > $(ECO_DIR)/gds/merge.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/gds/merge.log; exit 1; }
	$(PYTHON_EXE) flow/eco_fill.py $(GDS_DIR)/merged.gds $(FINAL_DIR)/caisson_chip.gds $(ECO_DIR)/gds/merged.gds \
		$(GDS_DIR)/sealring.gds $@ > $(ECO_DIR)/gds/fill.log 2>&1 || { rm -f $@; tail -n 30 $(ECO_DIR)/gds/fill.log; exit 1; }
	cat $(ECO_DIR)/gds/fill.log

# Every own check on the ECO's layout, run in the patched copy so that the gate-level benches are
# the patched ones. The floorplan check is left out: it reads the placement stage, which the ECO
# has not, and the sign-off's frozen check holds the floorplan to release 1.3's.
# The bench at 8.000 ns, which check-bench-125 stood in for, is the 125 MHz ECO configuration's own
# sign-off bench, so that check and its failing case are left out too. The ECO's folder stands as
# the copy's build folder: its final/ is the ECO's layout and its synth/ the patched netlist.
ECO_OWN_CHECKS = $(filter-out check-floorplan check-bench-125 check-bench-125-bad,$(OWN_CHECKS)) \
	check-spares check-spares-bad
ECO_CHECK_VARS = BUILD=$(abspath $(ECO_DIR)) GDS=$(abspath $(ECO_FINAL))/caisson_chip.gds POWER_FROM_NS=364200 POWER_TO_NS=1364200 \
	SPARES_START=$(abspath $(ECO_FINAL))/before_spares.def SPARES_DEF=$(abspath $(ECO_FINAL))/after_spares.def \
	SPARES_FINAL=$(abspath $(ECO_FINAL))/caisson_chip.def \
	SPARES_RECORD=$(abspath $(ECO_FINAL))/spares.txt

.PHONY: eco-own-checks

eco-own-checks: $(ECO_SRC)/stamp.sha256
	@$(call require,eco own checks: no ECO layout,$(ECO_FINAL)/caisson_chip.def)
	@$(call require,eco own checks: no ECO GDS,$(ECO_FINAL)/caisson_chip.gds)
	$(MAKE) --no-print-directory -C $(ECO_SRC) own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_CHECK_VARS)

# Hand-off views of both grades from the ECO's final database: the ECO's folder stands as the
# build folder, so that its final/ is the layout the views come from.
.PHONY: eco-handoff eco-check-handoff

eco-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_DIR)

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff BUILD=$(ECO_DIR)
