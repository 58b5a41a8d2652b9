BUILD := build

# The one layout is closed at the period of the 125 MHz grade and signed off in both grades.
# Every session that reads the constraints in the flow and the own checks takes this grade.
LAYOUT_GRADE = caisson_125
export GRADE := $(LAYOUT_GRADE)
# its core period, from the constraints' table of grades, for the gate-level runs
LAYOUT_CORE_PERIOD := $(shell sed -n 's/^array set grade_core_period {.*\b$(LAYOUT_GRADE) \([0-9.]*\).*/\1/p' constraints/grade.tcl)
RTL_FILES := $(shell cat rtl/files.f)

.PHONY: all ci model unit bench synth floorplan place equivalence picture check-floorplan early signoff signoff-ci signoff-ci-eco handoff picture-record clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/gating.mk
include tools/speed.mk
include tools/eco.mk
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

signoff-ci:
	$(SIGNOFF) signoff/caisson.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci
	$(SIGNOFF) signoff/caisson_125.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_125

# the ECO's configurations on the patched copy: lock, design and the bench at each grade's period
signoff-ci-eco: eco-sources
	$(SIGNOFF) signoff/caisson_eco.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_eco
	$(SIGNOFF) signoff/caisson_125_eco.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_125_eco

early: $(BUILD)/place/caisson_chip.def
	$(SIGNOFF) signoff/caisson.toml --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early
	$(SIGNOFF) signoff/caisson_125.toml --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early_125

# continuous integration: every step runs, and the last line counts them
CI_STEPS = signoff-ci signoff-ci-eco gating-equivalence speed-equivalence place check-floorplan check-floorplan-bad equivalence early check-reset-x check-reset-x-bad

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

# Release 1.3 from the sources to GDS, then its ECO, release 1.4, on its final database. The own
# checks of release 1.3 run beside the ECO's build and its own checks, and the sign-off command
# then judges the four configurations two at a time: release 1.3 in both grades, then the ECO in
# both. Each step runs even when one before it fails, and the target then fails after them.
SIGNOFF_PAIRS = caisson,caisson_125 caisson_eco,caisson_125_eco
# extra options of those four runs, such as --release for a release (the sign-off command refuses
# --record beside --release: the record is written in a run of its own first)
SIGNOFF_FLAGS =

signoff: layout
	@mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/signoff/own_checks.log 2>&1 & base=$$!; \
	{ $(MAKE) --no-print-directory eco-gds eco-equivalence && $(MAKE) --no-print-directory eco-own-checks; } \
		> $(BUILD)/signoff/eco_checks.log 2>&1; eco=$$?; \
	wait $$base; own=$$?; \
	cat $(BUILD)/signoff/own_checks.log $(BUILD)/signoff/eco_checks.log; \
	failed=""; \
	test $$own -eq 0 || failed="$$failed own-checks"; \
	test $$eco -eq 0 || failed="$$failed eco-own-checks"; \
	for pair in $(SIGNOFF_PAIRS); do \
		first=$${pair%,*}; second=$${pair#*,}; \
		$(SIGNOFF) signoff/$$first.toml -D build=$(BUILD) -j 7 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$first \
			> $(BUILD)/signoff/$$first.log 2>&1 & one=$$!; \
		$(SIGNOFF) signoff/$$second.toml -D build=$(BUILD) -j 7 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$second \
			> $(BUILD)/signoff/$$second.log 2>&1 & two=$$!; \
		wait $$one || failed="$$failed $$first"; wait $$two || failed="$$failed $$second"; \
		cat $(BUILD)/signoff/$$first.log $(BUILD)/signoff/$$second.log; \
	done; \
	test -z "$$failed" || echo "failed:$$failed"; \
	test -z "$$failed"

# the layout picture of the run record, shrunk from the final stage's picture
picture-record: picture-final
	convert $(BUILD)/final/layout.png -resize 900x900 -colors 256 runs/layout.png

clean:
	rm -rf $(BUILD)/*
