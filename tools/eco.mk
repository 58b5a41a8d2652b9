# Release 1.1: the bond pads moved out from their I/O cells by a metal-only ECO on the final
# database of release 1.0, into a build folder of its own. The frozen design's stages stay as
# they are, so `make signoff` still rebuilds and signs off release 1.0.
ECO_DIR = $(BUILD)/bond_pads
ECO_FINAL = $(ECO_DIR)/final
ECO_INPUTS = $(FINAL_DIR)/caisson_chip.odb $(FINAL_DIR)/scan_chains.txt $(ROUTE_COMMON) eco/bond_pads.tcl
ECO_GDS_INPUTS = $(ECO_FINAL)/caisson_chip.def $(FINAL_DIR)/caisson_chip.gds flow/gds.py eco/fill.py

# The own checks and the hand-off run on the ECO's folder as their build folder. The floorplan
# check judges the stages ahead of the ECO, which are release 1.0's.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) FLOORPLAN_DIR=$(FLOORPLAN_DIR) PLACE_DIR=$(PLACE_DIR) \
	PNR_NETLIST=$(PNR_NETLIST)

.PHONY: eco-bond-pads own-checks-bond-pads signoff-bond-pads handoff-bond-pads check-handoff-bond-pads \
	picture-record-bond-pads pad-table-bond-pads handoff-record-bond-pads

eco-bond-pads: $(ECO_FINAL)/caisson_chip.gds

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) pnr-force
	$(content_stamp)

$(ECO_DIR)/gds.sha256: $(ECO_GDS_INPUTS) pnr-force
	$(content_stamp)

$(ECO_FINAL)/caisson_chip.odb $(ECO_FINAL)/caisson_chip.def $(ECO_FINAL)/caisson_chip.v \
		$(ECO_FINAL)/caisson_chip.spef $(ECO_FINAL)/scan_chains.txt &: $(ECO_DIR)/inputs.sha256
	mkdir -p $(ECO_FINAL)
	$(call run_stage,$(ECO_FINAL),eco/bond_pads.tcl,eco.log,ECO_DIR=$(ECO_DIR))
	grep -E '^bond pads:|DRT-9903|ANT-000[12]' $(ECO_FINAL)/eco.log
	cat $(ECO_FINAL)/summary.rpt

$(ECO_FINAL)/caisson_chip.gds: $(ECO_DIR)/gds.sha256
	mkdir -p $(ECO_DIR)/gds
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/caisson_chip.def $(ECO_DIR)/gds/merged.gds > $(ECO_DIR)/gds/merge.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/gds/merge.log; exit 1; }
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(ECO_FINAL)/caisson_chip.def); \
	$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(SEAL_RING) -rd width=$$die -rd height=$$die \
		-rd output=$(ECO_DIR)/gds/sealring.gds > $(ECO_DIR)/gds/sealring.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/gds/sealring.log; exit 1; }
	$(PYTHON_EXE) eco/fill.py $(ECO_DIR)/gds/merged.gds $(ECO_DIR)/gds/sealring.gds $(FINAL_DIR)/caisson_chip.gds $@ \
		> $(ECO_DIR)/gds/fill.log 2>&1 || { rm -f $@; tail -n 30 $(ECO_DIR)/gds/fill.log; exit 1; }
	cat $(ECO_DIR)/gds/fill.log

own-checks-bond-pads: eco-bond-pads
	$(ECO_MAKE) own-checks

# the ECO, its own checks and the XOR against release 1.0, then the sign-off of its configuration;
# the command runs even when an own check fails, and the target then fails after it
signoff-bond-pads: eco-bond-pads
	@own=0; for check in own-checks-bond-pads check-gds-xor check-gds-xor-bad; do \
		$(MAKE) --no-print-directory $$check || own=1; \
	done; \
	signoff run signoff/caisson_bond_pads.toml -D build=$(BUILD) --out $(ECO_DIR)/signoff/caisson_bond_pads; status=$$?; \
	test $$own -eq 0 || echo "own checks failed"; \
	test $$own -eq 0 && test $$status -eq 0

handoff-bond-pads:
	$(ECO_MAKE) handoff

check-handoff-bond-pads:
	$(ECO_MAKE) check-handoff check-handoff-bad

# the bond-pad table of the integration notes, from the ECO's final layout
pad-table-bond-pads:
	$(ECO_MAKE) pad-table

handoff-record-bond-pads:
	$(ECO_MAKE) handoff-record

# the layout picture of release 1.1 for the README and the run record
$(ECO_FINAL)/layout.png: $(ECO_FINAL)/caisson_chip.def flow/picture_routed.tcl
	DEF=$(ECO_FINAL)/caisson_chip.def IMAGE=$(abspath $@) CLOCK_IMAGE=$(abspath $(ECO_FINAL)/clock.png) \
		QT_QPA_PLATFORM=offscreen \
		$(PNR_VIEWER) -no_splash -exit flow/picture_routed.tcl > $(ECO_FINAL)/picture.log 2>&1 \
		|| { tail -n 30 $(ECO_FINAL)/picture.log; exit 1; }
	test -s $@

# with close-ups of the core_clk bond pad on the west side before and after the ECO
picture-record-bond-pads: $(ECO_FINAL)/layout.png
	convert $< -resize 900x900 -colors 256 runs/layout.png
	$(PYTHON_EXE) eco/pad_picture.py $(FINAL_DIR)/caisson_chip.gds 100 399 $(ECO_DIR)/pad_1.0.png
	$(PYTHON_EXE) eco/pad_picture.py $(ECO_FINAL)/caisson_chip.gds 100 399 $(ECO_DIR)/pad_1.1.png
	convert $(ECO_DIR)/pad_1.0.png -colors 64 runs/bond_pad_1.0.png
	convert $(ECO_DIR)/pad_1.1.png -colors 64 runs/bond_pad_1.1.png
