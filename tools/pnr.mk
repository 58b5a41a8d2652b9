PNR = laypnr
PNR_VIEWER = openroad
PNR_NETLIST ?= $(BUILD)/synth/caisson_chip.v
PNR_SDC ?= constraints/flow.sdc
# laypnr reads each port net, which is only the port pin on its pad pin, as an open, and then
# keeps no parasitics at all unless told to keep them.
PNR_EXTRACT_OPTIONS = -allow_connection_faults
PNR_ENV = BUILD=$(BUILD) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) EXTRACT_OPTIONS='$(PNR_EXTRACT_OPTIONS)'

FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/scan.tcl
SDC_FILES = $(PNR_SDC) $(wildcard constraints/*.tcl)
FLOORPLAN_INPUTS = $(PNR_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pad_straps.tcl
PLACE_INPUTS = $(FLOORPLAN_DIR)/caisson_chip.odb $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl
REPORT_INPUTS = $(PLACE_DIR)/caisson_chip.odb $(SDC_FILES) $(FLOW_COMMON) flow/report.tcl

.PHONY: floorplan place picture check-floorplan check-floorplan-bad pnr-force
.PHONY: cts grt drt eco final layout picture-final check-modes handoff

floorplan: $(FLOORPLAN_DIR)/caisson_chip.odb

place: $(PLACE_DIR)/caisson_chip.def $(PLACE_DIR)/summary.rpt

picture: $(PLACE_DIR)/layout.png

# A stage's stamp holds the hashes of its inputs and is rewritten only when they change, so a
# stage is redone on new content, never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

pnr-force:

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) pnr-force
	$(content_stamp)

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) pnr-force
	$(content_stamp)

$(PLACE_DIR)/report.sha256: $(REPORT_INPUTS) pnr-force
	$(content_stamp)

# Warnings that a constraint or pattern matched nothing fail the stage and remove its outputs.
PNR_FAILURES = 'ERROR|unconstrained endpoints|STA-(0366|0367|0368|0369|1554|1555)|not found|matches nothing'

$(FLOORPLAN_DIR)/caisson_chip.odb $(FLOORPLAN_DIR)/caisson_chip.def &: $(FLOORPLAN_DIR)/inputs.sha256
	$(PNR_ENV) $(PNR) -exit flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
		|| { tail -n 30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	if grep -E $(PNR_FAILURES) $(FLOORPLAN_DIR)/floorplan.log; then rm -f $(FLOORPLAN_DIR)/caisson_chip.*; exit 1; fi
	cat $(FLOORPLAN_DIR)/floorplan.rpt

$(PLACE_DIR)/caisson_chip.odb $(PLACE_DIR)/caisson_chip.def $(PLACE_DIR)/caisson_chip.v \
		$(PLACE_DIR)/scan_chains.txt &: $(PLACE_DIR)/inputs.sha256
	$(PNR_ENV) $(PNR) -exit flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
		|| { tail -n 30 $(PLACE_DIR)/place.log; exit 1; }
	if grep -E $(PNR_FAILURES) $(PLACE_DIR)/place.log; then rm -f $(PLACE_DIR)/caisson_chip.*; exit 1; fi

$(PLACE_DIR)/summary.rpt $(PLACE_DIR)/timing_slow.rpt $(PLACE_DIR)/paths_by_unit.rpt &: $(PLACE_DIR)/report.sha256
	$(PNR_ENV) $(PNR) -exit flow/report.tcl > $(PLACE_DIR)/report.log 2>&1 \
		|| { tail -n 30 $(PLACE_DIR)/report.log; exit 1; }
	cat $(PLACE_DIR)/summary.rpt

$(PLACE_DIR)/layout.png $(PLACE_DIR)/congestion.png &: $(PLACE_DIR)/caisson_chip.def flow/picture.tcl
	DEF=$(PLACE_DIR)/caisson_chip.def IMAGE=$(abspath $(PLACE_DIR)/layout.png) \
		HEATMAP=$(abspath $(PLACE_DIR)/congestion.png) QT_QPA_PLATFORM=offscreen \
		$(PNR_VIEWER) -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(PLACE_DIR)/picture.log; exit 1; }
	test -s $(PLACE_DIR)/layout.png

# floorplan and scan targets, on the floorplan and on the placed design
CHECK_ENV = CHAINS=$(PLACE_DIR)/scan_chains.txt QT_QPA_PLATFORM=offscreen

check-floorplan: $(FLOORPLAN_DIR)/caisson_chip.def $(PLACE_DIR)/caisson_chip.def
	$(CHECK_ENV) STAGE=floorplan DEF=$(FLOORPLAN_DIR)/caisson_chip.def SETTINGS=flow/settings.tcl \
		$(PNR_VIEWER) -no_splash -exit checks/floorplan_check.tcl
	$(CHECK_ENV) STAGE=place DEF=$(PLACE_DIR)/caisson_chip.def SETTINGS=flow/settings.tcl \
		$(PNR_VIEWER) -no_splash -exit checks/floorplan_check.tcl

# The bad cases move one pad to the wrong side, and cut the core's top rows away: the check must
# fail on that pad, and on the utilization.
check-floorplan-bad: $(FLOORPLAN_DIR)/caisson_chip.def
	$(CHECK_ENV) STAGE=floorplan DEF=$(FLOORPLAN_DIR)/caisson_chip.def \
		SETTINGS="flow/settings.tcl tests/cases/pad_wrong_side.tcl" \
		$(PNR_VIEWER) -no_splash -exit checks/floorplan_check.tcl > $(FLOORPLAN_DIR)/check_bad.log 2>&1; \
		status=$$?; grep -E '^FAIL|passed' $(FLOORPLAN_DIR)/check_bad.log; \
		test $$status -ne 0 && grep -q '^FAIL pad side' $(FLOORPLAN_DIR)/check_bad.log
	python3 tests/cases/core_rows_cut.py $(FLOORPLAN_DIR)/caisson_chip.def $(FLOORPLAN_DIR)/core_cut.def
	$(CHECK_ENV) STAGE=floorplan DEF=$(FLOORPLAN_DIR)/core_cut.def SETTINGS=flow/settings.tcl \
		$(PNR_VIEWER) -no_splash -exit checks/floorplan_check.tcl > $(FLOORPLAN_DIR)/check_bad_core.log 2>&1; \
		status=$$?; grep -E '^FAIL utilization|passed' $(FLOORPLAN_DIR)/check_bad_core.log; \
		test $$status -ne 0 && grep -q '^FAIL utilization 0.5[5-9]' $(FLOORPLAN_DIR)/check_bad_core.log

# clock tree, routing and the final views, each stage from the database of the one before
CTS_DIR = $(BUILD)/cts
GRT_DIR = $(BUILD)/grt
DRT_DIR = $(BUILD)/drt
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
GDS_DIR = $(BUILD)/gds
MODES = func shift capture mbist tap
ROUTE_COMMON = $(FLOW_COMMON) $(wildcard constraints/*.sdc) $(wildcard constraints/*.tcl) flow/clock.tcl \
	flow/scenes.tcl flow/summary.tcl
CTS_INPUTS = $(PLACE_DIR)/caisson_chip.odb $(PLACE_DIR)/scan_chains.txt $(ROUTE_COMMON) flow/cts.tcl
GRT_INPUTS = $(CTS_DIR)/caisson_chip.odb $(ROUTE_COMMON) flow/route.tcl
DRT_INPUTS = $(GRT_DIR)/caisson_chip.odb $(ROUTE_COMMON) flow/route.tcl
ECO_INPUTS = $(DRT_DIR)/caisson_chip.odb $(ROUTE_COMMON) flow/eco_hold.tcl
FINAL_INPUTS = $(ECO_DIR)/caisson_chip.odb $(PLACE_DIR)/scan_chains.txt $(ROUTE_COMMON) flow/finish.tcl
GDS_INPUTS = $(FINAL_DIR)/caisson_chip.def flow/gds.py flow/fill.py

cts: $(CTS_DIR)/caisson_chip.def

grt: $(GRT_DIR)/caisson_chip.def

drt: $(DRT_DIR)/caisson_chip.def

eco: $(ECO_DIR)/caisson_chip.def

final: $(FINAL_DIR)/caisson_chip.def

layout: $(FINAL_DIR)/caisson_chip.gds

picture-final: $(FINAL_DIR)/layout.png

check-modes: $(foreach mode,$(MODES),$(FINAL_DIR)/modes/$(mode).rpt)

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) pnr-force
	$(content_stamp)

$(GRT_DIR)/inputs.sha256: $(GRT_INPUTS) pnr-force
	$(content_stamp)

$(DRT_DIR)/inputs.sha256: $(DRT_INPUTS) pnr-force
	$(content_stamp)

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) pnr-force
	$(content_stamp)

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) pnr-force
	$(content_stamp)

$(GDS_DIR)/inputs.sha256: $(GDS_INPUTS) pnr-force
	$(content_stamp)

# run_stage,DIR,SCRIPT,LOG,ENV: one laypnr session for a stage, failed on any error or miss
define run_stage
	$(PNR_ENV) $(4) $(PNR) -exit $(2) > $(1)/$(3) 2>&1 || { tail -n 30 $(1)/$(3); exit 1; }
	if grep -E $(PNR_FAILURES) $(1)/$(3); then rm -f $(1)/caisson_chip.*; exit 1; fi
endef

$(CTS_DIR)/caisson_chip.odb $(CTS_DIR)/caisson_chip.def $(CTS_DIR)/caisson_chip.v &: $(CTS_DIR)/inputs.sha256
	$(call run_stage,$(CTS_DIR),flow/cts.tcl,cts.log)
	cat $(CTS_DIR)/summary.rpt

$(GRT_DIR)/caisson_chip.odb $(GRT_DIR)/caisson_chip.def &: $(GRT_DIR)/inputs.sha256
	$(call run_stage,$(GRT_DIR),flow/route.tcl,grt.log,STAGE=grt)
	grep -E 'GRT-(9010|9011)' $(GRT_DIR)/grt.log
	cat $(GRT_DIR)/summary.rpt

$(DRT_DIR)/caisson_chip.odb $(DRT_DIR)/caisson_chip.def &: $(DRT_DIR)/inputs.sha256
	$(call run_stage,$(DRT_DIR),flow/route.tcl,drt.log,STAGE=drt)
	grep -E 'DRT-0199' $(DRT_DIR)/drt.log | tail -n 1

# the ECO on the routed database: hold buffers behind a test input leg
$(ECO_DIR)/caisson_chip.odb $(ECO_DIR)/caisson_chip.def &: $(ECO_DIR)/inputs.sha256
	$(call run_stage,$(ECO_DIR),flow/eco_hold.tcl,eco.log)
	cat $(ECO_DIR)/eco_hold.rpt
	grep -E 'DRT-0199' $(ECO_DIR)/eco.log | tail -n 1

$(FINAL_DIR)/caisson_chip.odb $(FINAL_DIR)/caisson_chip.def $(FINAL_DIR)/caisson_chip.v \
		$(FINAL_DIR)/scan_chains.txt &: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,$(FINAL_DIR),flow/finish.tcl,finish.log)
	cat $(FINAL_DIR)/summary.rpt

# each mode's own constraints on the final database and its extracted wires
$(FINAL_DIR)/modes/%.rpt: $(FINAL_DIR)/caisson_chip.odb constraints/%.sdc
	mkdir -p $(@D)
	$(PNR_ENV) STAGE=final MODE=$* $(PNR) -exit flow/modes.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -n 30 $(@D)/$*.log; exit 1; }
	head -n 4 $@

# The GDS merges the cells' layouts into the DEF with the platform's layer map, then takes the
# kit's seal ring and the fill.
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

$(FINAL_DIR)/caisson_chip.gds: $(GDS_DIR)/inputs.sha256
	$(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/caisson_chip.def $(GDS_DIR)/merged.gds > $(GDS_DIR)/merge.log 2>&1 \
		|| { tail -n 30 $(GDS_DIR)/merge.log; exit 1; }
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(FINAL_DIR)/caisson_chip.def); \
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(SEAL_RING) -rd width=$$die -rd height=$$die \
		-rd output=$(GDS_DIR)/sealring.gds > $(GDS_DIR)/sealring.log 2>&1 \
		|| { tail -n 30 $(GDS_DIR)/sealring.log; exit 1; }
	$(PYTHON_EXE) flow/fill.py $(GDS_DIR)/merged.gds $(GDS_DIR)/sealring.gds $@ > $(GDS_DIR)/fill.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(GDS_DIR)/fill.log; exit 1; }
	cat $(GDS_DIR)/fill.log

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/caisson_chip.def flow/picture_routed.tcl
	DEF=$(FINAL_DIR)/caisson_chip.def IMAGE=$(abspath $@) CLOCK_IMAGE=$(abspath $(FINAL_DIR)/clock.png) \
		QT_QPA_PLATFORM=offscreen \
		$(PNR_VIEWER) -no_splash -exit flow/picture_routed.tcl > $(FINAL_DIR)/picture.log 2>&1 \
		|| { tail -n 30 $(FINAL_DIR)/picture.log; exit 1; }
	test -s $@


# Hand-off views from the final layout. The final files are named in recipes only, never as
# prerequisites, so that a hand-off never sets off a new layout, and a stamp of their content
# redoes the views after a new one.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CHAINS = $(SCAN_DEFINITION)
HANDOFF_LAYOUT = $(FINAL_DIR)/caisson_chip.odb $(FINAL_DIR)/caisson_chip.def $(FINAL_DIR)/caisson_chip.v \
	$(FINAL_DIR)/caisson_chip.gds $(HANDOFF_CHAINS)
HANDOFF_SCRIPTS = flow/settings.tcl flow/setup.tcl flow/parasitics.tcl flow/mode_sdc.tcl flow/views.tcl \
	$(wildcard constraints/*.sdc) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl
HANDOFF_MODES = func shift capture mbist tap
HANDOFF_SPEF = $(foreach set,max nom min,$(HANDOFF_DIR)/caisson_chip_$(set).spef)
HANDOFF_GRADES = caisson caisson_125
HANDOFF_SDC = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode)_$(grade).sdc))
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/func_$(LAYOUT_GRADE).sdc
HANDOFF_LIBERTY = $(foreach corner,slow typ fast,$(HANDOFF_DIR)/caisson_chip_$(corner).lib)
HANDOFF_COPIES = $(HANDOFF_DIR)/caisson_chip.gds $(HANDOFF_DIR)/caisson_chip.v $(HANDOFF_DIR)/scan_definition.txt
HANDOFF_VIEWS = $(HANDOFF_COPIES) $(HANDOFF_DIR)/caisson_chip.lef $(HANDOFF_DIR)/caisson_chip.pg.v \
	$(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# laypnr's own extraction came out 2.5% above the sign-off's parasitics in total capacitance, and up
# to 30% apart on single nets. OpenROAD on the same rules gives the sign-off's parasitics exactly.
RC_EXTRACTOR = openroad

.PHONY: handoff handoff-record pad-table check-handoff check-handoff-bad

handoff: $(HANDOFF_DIR)/manifest.rst
	cat $<

# The scan definition is traced afresh from the final database each time, as its own target does.
$(HANDOFF_DIR)/inputs.sha256: $(HANDOFF_SCRIPTS) scan-definition pnr-force
	@for file in $(HANDOFF_LAYOUT); do \
		test -s $$file || { echo "FAIL handoff: $$file is missing; the views come from a finished layout (make layout)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/logs
	@sha256sum $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# handoff_session,SCRIPT,LOG,ENV: one laypnr session for a view, failed on any error or miss
define handoff_session
	$(PNR_ENV) $(3) $(PNR) -exit $(1) > $(HANDOFF_DIR)/logs/$(2) 2>&1 || { tail -n 30 $(HANDOFF_DIR)/logs/$(2); exit 1; }
	if grep -E $(PNR_FAILURES) $(HANDOFF_DIR)/logs/$(2); then exit 1; fi
endef

$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/inputs.sha256
	BUILD=$(BUILD) $(RC_EXTRACTOR) -no_splash -threads 1 -exit flow/parasitics.tcl > $(HANDOFF_DIR)/logs/parasitics.log 2>&1 \
		|| { rm -f $(HANDOFF_SPEF); tail -n 30 $(HANDOFF_DIR)/logs/parasitics.log; exit 1; }
	if grep -E '^(\[ERROR|Error)' $(HANDOFF_DIR)/logs/parasitics.log; then rm -f $(HANDOFF_SPEF); exit 1; fi

# one file for each mode of each grade, MODE_GRADE.sdc
handoff_mode = $(firstword $(subst _, ,$(1)))

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_SPEF)
	rm -f $@
	$(call handoff_session,flow/mode_sdc.tcl,sdc_$*.log,MODE=$(call handoff_mode,$*) GRADE=$(patsubst $(call handoff_mode,$*)_%,%,$*))

$(HANDOFF_DIR)/caisson_chip_slow.lib $(HANDOFF_DIR)/caisson_chip.lef $(HANDOFF_DIR)/caisson_chip.pg.v &: \
		$(HANDOFF_MODEL_SDC) $(HANDOFF_SPEF)
	$(call handoff_session,flow/views.tcl,views_slow.log,CORNER=slow)

$(HANDOFF_DIR)/caisson_chip_typ.lib: $(HANDOFF_MODEL_SDC) $(HANDOFF_SPEF)
	$(call handoff_session,flow/views.tcl,views_typ.log,CORNER=typ)

$(HANDOFF_DIR)/caisson_chip_fast.lib: $(HANDOFF_MODEL_SDC) $(HANDOFF_SPEF)
	$(call handoff_session,flow/views.tcl,views_fast.log,CORNER=fast)

# The GDS is the very file that DRC and LVS judged, and the netlist the one that the final stage wrote.
$(HANDOFF_DIR)/caisson_chip.gds $(HANDOFF_DIR)/caisson_chip.v: $(HANDOFF_DIR)/inputs.sha256
	cp $(FINAL_DIR)/$(@F) $@

$(HANDOFF_DIR)/scan_definition.txt: $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_CHAINS) $@

$(HANDOFF_DIR)/manifest.rst: $(HANDOFF_VIEWS) flow/manifest.py
	python3 flow/manifest.py $(HANDOFF_DIR) $(HANDOFF_VIEWS) > $@.new
	mv $@.new $@

handoff-record: $(HANDOFF_DIR)/manifest.rst
	cp $< runs/handoff.rst

# the bond-pad table of the integration notes, from the final layout
pad-table:
	python3 flow/pad_table.py $(FINAL_DIR)/caisson_chip.def doc/integration.rst

# each view once in a fresh session
HANDOFF_CHECK = $(PYTHON_EXE) checks/handoff_check.py --final $(FINAL_DIR) --chains $(HANDOFF_CHAINS) --jobs 4 --layout-grade $(LAYOUT_GRADE)

check-handoff:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --logs $(CHECKS_DIR)/handoff

# A copy of the views with the tck clock taken out of the 125 MHz functional constraints and the tdo pin
# moved by 10 um in the LEF must fail on exactly those two.
HANDOFF_BAD = $(CHECKS_DIR)/handoff_bad

check-handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$view $(HANDOFF_BAD)/; done
	rm $(HANDOFF_BAD)/func_caisson_125.sdc $(HANDOFF_BAD)/caisson_chip.lef
	grep -v '^create_clock -name tck ' $(HANDOFF_DIR)/func_caisson_125.sdc > $(HANDOFF_BAD)/func_caisson_125.sdc
	awk '/^  PIN tdo$$/ {pin = 1} /^  END tdo$$/ {pin = 0} \
		pin && $$1 == "RECT" {$$2 += 10; $$4 += 10; $$0 = "        " $$0} {print}' \
		$(HANDOFF_DIR)/caisson_chip.lef > $(HANDOFF_BAD)/caisson_chip.lef
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_BAD) --logs $(HANDOFF_BAD)/logs --only sdc:func --only lef \
		> $(HANDOFF_BAD)/check.log 2>&1
	grep -E '^FAIL' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL sdc func caisson_125 slow: .*clocks ' $(HANDOFF_BAD)/check.log
	grep -q '^PASS sdc func caisson slow: ' $(HANDOFF_BAD)/check.log
	grep -qE '^FAIL lef pins: [0-9]+ faults, on [^;]*\btdo\b' $(HANDOFF_BAD)/check.log
