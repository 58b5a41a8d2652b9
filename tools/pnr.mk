PNR = laypnr
PNR_VIEWER = openroad
PNR_NETLIST ?= $(BUILD)/synth/caisson_chip.v
PNR_SDC ?= constraints/flow.sdc
PNR_ENV = BUILD=$(BUILD) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC)

FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/scan.tcl
SDC_FILES = $(PNR_SDC) $(wildcard constraints/*.tcl)
FLOORPLAN_INPUTS = $(PNR_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOORPLAN_DIR)/caisson_chip.odb $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl
REPORT_INPUTS = $(PLACE_DIR)/caisson_chip.odb $(SDC_FILES) $(FLOW_COMMON) flow/report.tcl

.PHONY: floorplan place picture check-floorplan check-floorplan-bad pnr-force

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

$(PLACE_DIR)/caisson_chip.odb $(PLACE_DIR)/caisson_chip.def $(PLACE_DIR)/caisson_chip.v &: $(PLACE_DIR)/inputs.sha256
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

# The bad case moves one pad to the wrong side, and the check must fail on that pad.
check-floorplan-bad: $(FLOORPLAN_DIR)/caisson_chip.def
	$(CHECK_ENV) STAGE=floorplan DEF=$(FLOORPLAN_DIR)/caisson_chip.def \
		SETTINGS="flow/settings.tcl tests/cases/pad_wrong_side.tcl" \
		$(PNR_VIEWER) -no_splash -exit checks/floorplan_check.tcl > $(FLOORPLAN_DIR)/check_bad.log 2>&1; \
		status=$$?; grep -E '^FAIL|passed' $(FLOORPLAN_DIR)/check_bad.log; \
		test $$status -ne 0 && grep -q '^FAIL pad side' $(FLOORPLAN_DIR)/check_bad.log
