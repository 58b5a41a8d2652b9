BUILD := build
RTL_FILES := $(shell cat rtl/files.f)

.PHONY: all ci model unit bench synth floorplan place equivalence picture check-floorplan early signoff signoff-ci handoff picture-record clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/gating.mk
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

# sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/caisson.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

early: $(BUILD)/place/caisson_chip.def
	signoff run signoff/caisson.toml --early $(BUILD)/place/caisson_chip.def --out $(BUILD)/signoff/early

# continuous integration: every step runs, and the last line counts them
CI_STEPS = signoff-ci gating-equivalence place check-floorplan check-floorplan-bad equivalence early check-reset-x check-reset-x-bad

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

# the whole level from the sources to GDS, the project's own checks, then the sign-off command
# The command runs even when an own check fails, and the target then fails after it.
signoff: layout
	@own=0; $(MAKE) --no-print-directory own-checks || own=1; \
	signoff run signoff/caisson.toml -D build=$(BUILD) --out $(BUILD)/signoff/caisson; status=$$?; \
	test $$own -eq 0 || echo "own checks failed"; \
	test $$own -eq 0 && test $$status -eq 0

# the layout picture of the run record, shrunk from the final stage's picture
picture-record: picture-final
	convert $(BUILD)/final/layout.png -resize 900x900 -colors 256 runs/layout.png

clean:
	rm -rf $(BUILD)/*
