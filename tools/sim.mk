BUILD ?= build
SIM_BUILD = $(BUILD)/tb/poppy
SIM_SEED ?= 1

# the unit testbenches' second simulator
SIM_RUN ?= poppy sim --timescale 1ns/1ps -notimingchecks --threads 4

.PHONY: bench-four-state

$(SIM_BUILD)/files.f: tb.mk tools/sim.mk rtl/files.f
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@
	printf -- '-v %s\n' $(KIT_CELLS) >> $@
	printf -- '-I tb\n' >> $@

# the bench in four states: Poppy exits 1 on $error, and the run must end on BENCH PASS
bench-four-state-%: $(SIM_BUILD)/files.f
	poppy sim -f $(SIM_BUILD)/files.f --top caisson_tb --timescale 1ns/1ps -notimingchecks --threads 4 --seed $(SIM_SEED) \
		+test=$* +seed=$(SIM_SEED) +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/$*.log 2>&1 \
		|| { grep -m 20 -E 'MISS|rror' $(SIM_BUILD)/$*.log; exit 1; }
	grep -v -e '^- ' -e 'warning:' $(SIM_BUILD)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
		|| { grep -m 20 -E 'MISS|rror' $(SIM_BUILD)/$*.log; exit 1; }

bench-four-state: $(SIM_BUILD)/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory bench-four-state-$$run > /dev/null 2>&1 && echo "$$run: pass" || { echo "$$run: FAIL"; failed="$$failed $$run"; }; \
	done; \
	test -z "$$failed" || { echo "failed runs:$$failed"; exit 1; }
