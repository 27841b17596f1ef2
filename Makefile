# Ningaui-CMP match engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
comma := ,
space := $(empty) $(empty)

# RTL of each level, packages first
rtl_order = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
LANE_LIB := rtl/lib/clock_gate.sv rtl/lib/sram_128x64_1r1w.sv rtl/lib/sram_256x64.sv
LANE_RTL := $(call rtl_order,rtl/match_pkg.sv $(LANE_LIB) $(sort $(wildcard rtl/lane/*.sv)))
TOP_RTL := $(call rtl_order,rtl/match_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv)))

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when their content or the given words
# change, so a stage reruns on new content and never on a file date alone.
# $(1) input files, $(2) words that also count (versions, settings)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk
-include model/cases.mk
-include tb/bench.mk
-include tb/formal/proofs.mk
-include scripts/sim_checks.mk
-include scripts/layout_checks.mk

# Protocol models, outside CI
.PHONY: model
model:
	@command -v rumur > /dev/null || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; }
	$(MAKE) -C model

ifeq ($(wildcard model/cases.mk),)
.PHONY: cases
cases:
	@echo "cases: model/cases.mk is missing"; exit 1
endif

ifeq ($(wildcard tb/bench.mk),)
.PHONY: bench
bench:
	@echo "bench: tb/bench.mk is missing"; exit 1
endif

# Continuous integration, a target a step
# The layout targets and files below are the flow's, and flow/flow.mk may set them to its own names.
SIGNOFF_THREADS ?= $(TOOL_THREADS)
SIGNOFF_RUN = signoff run -j $(SIGNOFF_THREADS)
LANE_PLACE_TARGET ?= lane-global-place
LANE_PLACED_NETLIST ?= $(BUILD)/match_lane/flow/3_global_place.v
LANE_PLACED_DEF ?= $(BUILD)/match_lane/flow/3_global_place.def
TARGETS_CHECK_TARGET ?= check-targets

CI_STEPS := ci-lock ci-lane-bench ci-top-bench ci-lane-mutants ci-top-mutants ci-lane-coverage ci-top-coverage ci-tests \
	ci-lane-place ci-lane-equiv ci-lane-early ci-top-early ci-targets

.PHONY: ci $(CI_STEPS)
ci:
	bash .ci/run

ci-lock:
	signoff lock

ci-lane-bench:
	$(SIGNOFF_RUN) signoff/match_lane.toml --only lock,design,bench --out $(BUILD)/signoff/match_lane.bench

ci-top-bench:
	$(SIGNOFF_RUN) signoff/match_engine.toml --only lock,design,bench --out $(BUILD)/signoff/match_engine.bench

ci-lane-mutants:
	$(SIGNOFF_RUN) signoff/match_lane.toml --only mutants --out $(BUILD)/signoff/match_lane.mutants

ci-top-mutants:
	$(SIGNOFF_RUN) signoff/match_engine.toml --only mutants --out $(BUILD)/signoff/match_engine.mutants

# Coverage from RTL freeze on
ci-lane-coverage:
	$(SIGNOFF_RUN) signoff/match_lane.toml --only coverage --out $(BUILD)/signoff/match_lane.coverage

ci-top-coverage:
	$(SIGNOFF_RUN) signoff/match_engine.toml --only coverage --out $(BUILD)/signoff/match_engine.coverage

# pytest exits 5 when it finds no test, which counts as a failure here.
ci-tests:
	python3 -m pytest -q -p no:cacheprovider tests; status=$$?; \
		if [ $$status -eq 5 ]; then echo "no test was collected under tests/"; fi; exit $$status

ci-lane-place:
	$(MAKE) $(LANE_PLACE_TARGET)

ci-lane-equiv:
	$(MAKE) equiv-lane

ci-lane-early:
	$(SIGNOFF_RUN) signoff/match_lane.toml --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff/match_lane.early

ci-top-early: synth-top
	$(SIGNOFF_RUN) signoff/match_engine.toml --early $(TOP_SYNTH)/match_engine.v --out $(BUILD)/signoff/match_engine.early

ci-targets:
	$(MAKE) $(TARGETS_CHECK_TARGET)

# Sign-off of every level, from a clean checkout
# Both levels are built to GDS, the command runs on the lane and then on the top (whose levels check reads the
# lane's run), and then the project's own checks. Every step runs and prints its result, and the target fails
# when any step failed. SIGNOFF_ARGS may add --record.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_STEPS := signoff-build signoff-lane signoff-top rule-checks sim-checks sim-checks-cases layout-checks \
	layout-checks-cases rule-check-cases

.PHONY: signoff signoff-build signoff-lane signoff-top rule-checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) -k --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
			echo "$$step: PASS ($$(( $$(date +%s) - start )) s)"; \
		else \
			failed=1; tail -n 25 $(SIGNOFF_LOGS)/$$step.log; echo "$$step: FAIL ($$(( $$(date +%s) - start )) s)"; \
		fi; \
	done; \
	grep -h "^SIGNOFF" $(BUILD)/signoff/match_lane.log $(BUILD)/signoff/match_engine.log 2>/dev/null; \
	exit $$failed

# The build stops at no check of its own, so that a rule check that fails still leaves the layouts for sign-off.
signoff-build: $(LANE_FLOW)/9_final.gds lane-views lane-picture $(TOP_GDS) top-picture handoff

rule-checks: $(LANE_FLOW)/9_final.rules $(TOP_FLOW)/6_final.rules

signoff-lane:
	$(SIGNOFF_RUN) signoff/match_lane.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/match_lane 2>&1 | tee $(BUILD)/signoff/match_lane.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/match_lane.log

signoff-top:
	$(SIGNOFF_RUN) signoff/match_engine.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/match_engine 2>&1 | tee $(BUILD)/signoff/match_engine.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/match_engine.log
