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

model: $(MODELS:%=$(BUILD)/%) $(BUILD)/directory_earlier_rule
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
	log=$(BUILD)/directory_earlier_rule.log; \
	timeout $(TIME_LIMIT) $(BUILD)/directory_earlier_rule > $$log 2>&1; \
	if grep -q "$(EARLIER_RULE_ERROR)" $$log; then \
	  echo "directory with the earlier spill rule: fails as it must, $$(grep -E '^\s+[0-9]+ states,' $$log | sed 's/^\s*//')"; \
	else \
	  echo "directory with the earlier spill rule: FAIL, the lost spill was not found, see $$log"; status=1; \
	fi; \
	exit $$status

# The directory model with a spill confirmed once its last beat has left the
# port must find the spill that a fabric reset loses
EARLIER_RULE_ERROR := fill of a word that chip memory never completed

$(BUILD)/directory_earlier_rule.m: $(ROOT)/model/directory.m
	mkdir -p $(BUILD)
	sed 's/^  CONFIRM_BY_ANSWER: true;/  CONFIRM_BY_ANSWER: false;/' $< > $@
	grep -q "CONFIRM_BY_ANSWER: false;" $@ || { rm -f $@; exit 1; }

$(BUILD)/directory_earlier_rule.c: $(BUILD)/directory_earlier_rule.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(ROOT)/model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
