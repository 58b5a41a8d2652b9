RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../../build/redundancy/murphi)

MODELS := redundancy_messages history_pipeline

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that times out, finds an error or misses a cover fails the run
$(MODELS): %: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "cover|states," $(BUILD)/$@.log

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
