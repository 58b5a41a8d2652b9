BUILD := build

# The one layout is closed at the period of the 125 MHz grade and signed off in both grades.
# Every session that reads the constraints in the flow and the own checks takes this grade.
LAYOUT_GRADE = caisson_125
export GRADE := $(LAYOUT_GRADE)
# its core period, from the constraints' table of grades, for the gate-level runs
LAYOUT_CORE_PERIOD := $(shell sed -n 's/^array set grade_core_period {.*\b$(LAYOUT_GRADE) \([0-9.]*\).*/\1/p' constraints/grade.tcl)
RTL_FILES := $(shell cat rtl/files.f)

.PHONY: all ci model unit bench synth floorplan place equivalence picture check-floorplan early signoff signoff-ci handoff picture-record clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include checks/checks.mk
include tools/sim.mk
include tb.mk
include tests/unit/redundancy.mk
include tests/unit/frontend.mk
include tests/unit/host.mk
include tests/unit/control.mk

# protocol models, outside continuous integration
model:
	$(MAKE) -C model/murphi

unit: unit-redundancy unit-frontend unit-host unit-control

# Sign-off groups that need only the sources. The function is the same in both grades, so the
# 125 MHz grade runs the bench at its period and leaves coverage and mutants to the other.
# The grade comes from each configuration's modes, never from this file's export.
SIGNOFF = env -u GRADE signoff run

# the design file of the 125 MHz grade: design.json with the core clock at 8.000 ns
$(BUILD)/design_125.json: design.json flow/grade_design.py
	mkdir -p $(BUILD)
	python3 flow/grade_design.py design.json 8.0 $@

signoff-ci: $(BUILD)/design_125.json
	$(SIGNOFF) signoff/caisson.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci
	$(SIGNOFF) signoff/caisson_125.toml -D build=$(BUILD) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_125

early: $(BUILD)/place/caisson_chip.def $(BUILD)/design_125.json
	$(SIGNOFF) signoff/caisson.toml --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early
	$(SIGNOFF) signoff/caisson_125.toml -D build=$(BUILD) --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early_125

# continuous integration: every step runs, and the last line counts them
CI_STEPS = signoff-ci place check-floorplan check-floorplan-bad equivalence early check-reset-x check-reset-x-bad

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "== make $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The layout from the sources to GDS, then the own checks beside the whole sign-off of both grades.
# Each step runs even when one before it fails, and the target then fails after them.
SIGNOFF_CONFIGS = caisson caisson_125
# extra options of the two sign-off runs, such as --release for a release (the sign-off command
# refuses --record beside --release: the record is written in a run of its own first)
SIGNOFF_FLAGS =

signoff: layout $(BUILD)/design_125.json
	@mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/signoff/own_checks.log 2>&1 & own=$$!; \
	for config in $(SIGNOFF_CONFIGS); do \
		$(SIGNOFF) signoff/$$config.toml -D build=$(BUILD) -j 6 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config \
			> $(BUILD)/signoff/$$config.log 2>&1 & \
	done; \
	failed=""; \
	wait $$own || failed="$$failed own-checks"; \
	wait; \
	cat $(BUILD)/signoff/own_checks.log; \
	for config in $(SIGNOFF_CONFIGS); do \
		cat $(BUILD)/signoff/$$config.log; \
		tail -n 1 $(BUILD)/signoff/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	test -z "$$failed" || echo "failed:$$failed"; \
	test -z "$$failed"

# the layout picture of the run record, shrunk from the final stage's picture
picture-record: picture-final
	convert $(BUILD)/final/layout.png -resize 900x900 -colors 256 runs/layout.png

clean:
	rm -rf $(BUILD)/*
