# Protocol models of the context store (rumur, Debian package rumur)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/model
MODELS := directory store_pipeline

THREADS := 2
TIME_LIMIT := 300

RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CC := cc
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(BUILD)/$$name.log; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "$$name: FAIL, ran past $(TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -v "states explored" $$log | tail -n 40; \
	    echo "$$name: FAIL, see $$log"; status=1; \
	  else \
	    echo "$$name: PASS, $$(grep -E '^\s+[0-9]+ states,' $$log | sed 's/^\s*//')"; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/%.c: $(ROOT)/model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
