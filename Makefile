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

early: $(BUILD)/place/caisson_chip.def
	$(SIGNOFF) signoff/caisson.toml --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early
	$(SIGNOFF) signoff/caisson_125.toml --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early_125

# continuous integration: every step runs, and the last line counts them
CI_STEPS = signoff-ci gating-equivalence speed-equivalence place check-floorplan check-floorplan-bad equivalence early check-reset-x check-reset-x-bad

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

# The whole level from the sources to GDS, the project's own checks, then the sign-off command in
# both grades on the one layout, side by side. Each runs even when something before it fails, and
# the target then fails after them.
signoff: layout
	@own=0; mkdir -p $(BUILD)/signoff; $(MAKE) --no-print-directory own-checks || own=1; \
	$(SIGNOFF) signoff/caisson.toml -D build=$(BUILD) -j 7 --out $(BUILD)/signoff/caisson \
		> $(BUILD)/signoff/caisson.log 2>&1 & first=$$!; \
	$(SIGNOFF) signoff/caisson_125.toml -D build=$(BUILD) -j 7 --out $(BUILD)/signoff/caisson_125 \
		> $(BUILD)/signoff/caisson_125.log 2>&1 & second=$$!; \
	wait $$first; grade_117=$$?; wait $$second; grade_125=$$?; \
	cat $(BUILD)/signoff/caisson.log $(BUILD)/signoff/caisson_125.log; \
	test $$own -eq 0 || echo "own checks failed"; \
	test $$grade_117 -eq 0 || echo "sign-off of caisson failed"; \
	test $$grade_125 -eq 0 || echo "sign-off of caisson_125 failed"; \
	test $$own -eq 0 && test $$grade_117 -eq 0 && test $$grade_125 -eq 0

# the layout picture of the run record, shrunk from the final stage's picture
picture-record: picture-final
	convert $(BUILD)/final/layout.png -resize 900x900 -colors 256 runs/layout.png

clean:
	rm -rf $(BUILD)/*
