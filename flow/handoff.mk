# Hand-off of match_engine to the chip, from the routed databases

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func scan_shift
COMMITTED_VIEWS := views/match_engine
VIEW_TOOL := scripts/handoff_views.py
TOP_RULES := $(TOP_FLOW)/dfm/rules.json
RESERVED_ARGS = --settings $(TOP_VIEWS)/reserved_tracks.txt --rules $(TOP_RULES) --tech-lef $(TECH_LEF)

HANDOFF_VIEWS := $(HANDOFF)/match_engine.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/match_engine_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/match_engine.$(mode).sdc)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF)/match_engine.gds $(HANDOFF)/match_engine.v $(HANDOFF)/match_lane.v \
	$(foreach level,match_engine match_lane,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
	$(addprefix $(HANDOFF)/,dfm_rules.py rule_check.py README.rst abstract.json pin_map.rst reserved_tracks.rpt)

# Lane parasitics, one corner a session
LANE_HANDOFF := $(BUILD)/match_lane/handoff

$(LANE_HANDOFF)/inputs.sha256: FORCE $(LANE_FLOW)/9_final.odb
	$(call content_stamp,$(LANE_FLOW)/9_final.odb scripts/handoff_parasitics.tcl flow/extraction.tcl flow/common.tcl \
		flow/match_lane/setup.tcl,$(PNR_VERSION))

$(LANE_HANDOFF)/match_lane_%.spef: $(LANE_HANDOFF)/inputs.sha256
	$(call pnr_stage,$(call flow_env,match_lane,$(LANE_FLOW),$(LANE_SDC),$(LANE_NETLIST)) LEVEL=match_lane \
		STAGE=9_final VIEW_CORNER=$* SPEF_OUT=$(abspath $@),scripts/handoff_parasitics.tcl,$(LANE_HANDOFF)/$*.log)

# Views
# The layout tool's abstract blocks every layer whole, so the reserved M7
# tracks are opened in it here.
$(HANDOFF)/match_engine.lef: $(TOP_VIEWS)/match_engine.raw.lef $(TOP_VIEWS)/reserved_tracks.txt $(VIEW_TOOL)
	@mkdir -p $(@D)
	python3 $(VIEW_TOOL) lef --raw $< $(RESERVED_ARGS) --out $@

$(HANDOFF)/match_engine_%.lib: $(TOP_VIEWS)/match_engine_%.raw.lib constraints/match_engine.func.sdc $(VIEW_TOOL)
	@mkdir -p $(@D)
	python3 $(VIEW_TOOL) lib --raw $< --corner $* --sdc constraints/match_engine.func.sdc --out $@

$(HANDOFF)/match_engine.%.sdc: constraints/match_engine.%.sdc $(TOP_VIEWS)/clock_slow.txt $(TOP_VIEWS)/clock_fast.txt $(VIEW_TOOL)
	@mkdir -p $(@D)
	python3 $(VIEW_TOOL) sdc --source $< --slow $(TOP_VIEWS)/clock_slow.txt --fast $(TOP_VIEWS)/clock_fast.txt --out $@

# What the abstract holds, with its pin map for the integration document, and
# whether a chip wire fits on every reserved track of the routed top itself
$(HANDOFF)/abstract.json: $(HANDOFF)/match_engine.lef
	python3 $(VIEW_TOOL) check-lef $< $(RESERVED_ARGS) --summary $@ --pin-table $(HANDOFF)/pin_map.rst > $(@:.json=.log) \
		|| { cat $(@:.json=.log); exit 1; }

$(HANDOFF)/pin_map.rst: $(HANDOFF)/abstract.json

$(HANDOFF)/reserved_tracks.rpt: $(TOP_FLOW)/6_final.odb scripts/reserved_open.py
	@mkdir -p $(@D)
	openroad -python -exit scripts/reserved_open.py --rules $(TOP_RULES) --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEF) \
		--def $(TOP_FLOW)/6_final.def --report $@.new > $(@:.rpt=.log) 2>&1 || { tail -n 15 $(@:.rpt=.log); exit 1; }
	@mv $@.new $@

# Layout, netlists and parasitics
$(HANDOFF)/match_engine.gds: $(TOP_GDS)
$(HANDOFF)/match_engine.v: $(TOP_VIEWS)/match_engine.v
$(HANDOFF)/match_lane.v: $(LANE_FLOW)/9_final.v
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/match_engine_$(corner).spef): $(HANDOFF)/%: $(TOP_VIEWS)/%
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/match_lane_$(corner).spef): $(HANDOFF)/%: $(LANE_HANDOFF)/%
$(HANDOFF)/dfm_rules.py $(HANDOFF)/rule_check.py: $(HANDOFF)/%: scripts/%
$(HANDOFF)/README.rst: $(COMMITTED_VIEWS)/README.rst

$(HANDOFF)/match_engine.gds $(HANDOFF)/match_engine.v $(HANDOFF)/match_lane.v $(HANDOFF)/dfm_rules.py $(HANDOFF)/rule_check.py \
		$(HANDOFF)/README.rst $(foreach level,match_engine match_lane,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)):
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-views handoff-cases
handoff: $(HANDOFF_FILES)
	@grep -o '"reserved_tracks[a-z_]*": [0-9]*' $(HANDOFF)/abstract.json | tr -d '"' | sed 's/^/abstract: /'
	@grep "^reserved" $(HANDOFF)/reserved_tracks.rpt
	@ls -l $(HANDOFF)

# Committed copies, refreshed from the hand-off; sign-off's rebuilt check
# holds them equal to what make handoff writes
handoff-views: $(HANDOFF_VIEWS)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(HANDOFF_VIEWS) $(COMMITTED_VIEWS)/

# Each hand-off check must fail on a bad input: an abstract with a pin moved
# off its layer and a reserved slot closed, and the lane's rule case with a
# wire on a reserved track
HANDOFF_CASES := $(BUILD)/handoff_cases

handoff-cases: $(HANDOFF)/match_engine.lef $(LANE_FLOW)/4_place.odb
	@mkdir -p $(HANDOFF_CASES)
	python3 - $< $(HANDOFF_CASES)/bad.lef <<< "$$BAD_ABSTRACT"
	@if python3 $(VIEW_TOOL) check-lef $(HANDOFF_CASES)/bad.lef $(RESERVED_ARGS) > $(HANDOFF_CASES)/bad_lef.log; then \
		echo "the abstract check passed the bad abstract"; exit 1; fi
	@grep -q "in_tag\[0\] on the west edge on M5, planned west on M4" $(HANDOFF_CASES)/bad_lef.log \
		&& grep -q "1 of [0-9]* reserved tracks are blocked" $(HANDOFF_CASES)/bad_lef.log \
		|| { cat $(HANDOFF_CASES)/bad_lef.log; echo "the bad abstract failed for another reason"; exit 1; }
	@echo "case abstract: $$(tail -n 1 $(HANDOFF_CASES)/bad_lef.log)"
	$(MAKE) --no-print-directory rule-check-cases > $(HANDOFF_CASES)/rule_cases.log 2>&1 || { tail $(HANDOFF_CASES)/rule_cases.log; exit 1; }
	@if openroad -python -exit scripts/reserved_open.py --rules $(LANE_FLOW)/dfm/rules.json --lef $(TECH_LEF) $(CELL_LEF) \
		$(LANE_MACRO_LEF) --def $(LANE_FLOW)/rule_cases/reserved.def --report $(HANDOFF_CASES)/reserved.rpt \
		> $(HANDOFF_CASES)/reserved.log 2>&1; then echo "the reserved track check passed a wire on a reserved track"; exit 1; fi
	@grep -q "^reserved_tracks_blocked 1$$" $(HANDOFF_CASES)/reserved.rpt \
		|| { tail $(HANDOFF_CASES)/reserved.log; echo "the reserved track check failed for another reason"; exit 1; }
	@echo "case reserved tracks: $$(grep blocked $(HANDOFF_CASES)/reserved.rpt | tr '\n' ' ')"

# in_tag[0] moves to M5, and a strip is drawn over the first reserved slot.
define BAD_ABSTRACT
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"PIN in_tag\[0\].*?END in_tag\[0\]", text, re.S)
text = text[:pin.start()] + pin.group(0).replace("LAYER M4", "LAYER M5") + text[pin.end():]
text = re.sub(r"(LAYER M7 DESIGNRULEWIDTH \S+ ;\n)", r"\1     RECT  0.1 0 0.3 1 ;\n", text, count=1)
open(sys.argv[2], "w").write(text)
endef
export BAD_ABSTRACT

# Integration trial, outside CI: the hand-off read as the chip team reads it
# The block's abstract goes into a small chip with its supplies joined at M9, a
# bus routed over it and a few registers wired to its pins. Each path is timed
# on the block's timing view and on its own netlists and parasitics at every
# corner.
TRIAL := $(BUILD)/integration_trial
TRIAL_VIEWS := model flat
TRIAL_SESSIONS := $(foreach view,$(TRIAL_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(view).$(corner)))
TRIAL_INPUTS := tests/integration/chip.v $(HANDOFF_FILES)
trial_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow HANDOFF=$(abspath $(HANDOFF)) \
	TRIAL_DIR=$(abspath $(TRIAL)) CHIP_NETLIST=$(abspath tests/integration/chip.v)

$(TRIAL)/chip.spef: $(TRIAL_INPUTS) tests/integration/chip.tcl tests/integration/routes.py flow/extraction.tcl
	@rm -f $@
	$(call pnr_stage,$(trial_env),tests/integration/chip.tcl,$(TRIAL)/chip.log)
	openroad -python -exit tests/integration/routes.py --lef $(TECH_LEF) $(CELL_LEF) $(HANDOFF)/match_engine.lef \
		--def $(TRIAL)/chip.def --reserved-first $$(awk '$$1 == "reserved_first" { print $$2 }' $(TOP_VIEWS)/reserved_tracks.txt) \
		--reserved-pitch $$(awk '$$1 == "reserved_pitch" { print $$2 }' $(TOP_VIEWS)/reserved_tracks.txt) \
		> $(TRIAL)/routes.log 2>&1 || { tail -n 20 $(TRIAL)/routes.log; exit 1; }
	@grep -h "^figure\|^routes:" $(TRIAL)/routes.log

$(TRIAL)/timing.%.status: $(TRIAL)/chip.spef tests/integration/timing.tcl
	$(call pnr_check,$(call flow_env,match_engine,$(TOP_FLOW),constraints/match_engine.func.sdc,$(TOP_NETLIST)) \
		$(trial_env) TOP_VIEWS=$(abspath $(TOP_VIEWS)) VIEW=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)),\
		tests/integration/timing.tcl,$(@:.status=.log),$@)

# The block alone with the hand-off SDC of each mode, at the corners its
# budgets come from: setup at the slow corner, hold at the fast one
STANDALONE_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(mode).slow $(mode).fast)

$(TRIAL)/standalone.%.status: $(HANDOFF_FILES) tests/integration/standalone.tcl
	$(call pnr_check,$(call flow_env,match_engine,$(TOP_FLOW),constraints/match_engine.func.sdc,$(TOP_NETLIST)) \
		$(trial_env) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)),\
		tests/integration/standalone.tcl,$(@:.status=.log),$@)

# The layout must route clean, every bus net must cross the block on a reserved
# track and every supply pin of the block must lie under a chip strap of its net.
.PHONY: integration-trial
integration-trial: $(foreach session,$(TRIAL_SESSIONS),$(TRIAL)/timing.$(session).status) \
		$(foreach session,$(STANDALONE_SESSIONS),$(TRIAL)/standalone.$(session).status)
	@figure() { awk -v key=$$1 '$$1 == "figure" && $$2 == key { print $$3 }' $$2; }; \
	pins=$$(figure block_supply_pins $(TRIAL)/chip.log); joined=$$(figure block_supply_pins_joined $(TRIAL)/chip.log); \
	markers=$$(( $$(figure route_markers $(TRIAL)/chip.log) + $$(figure layout_faults $(TRIAL)/chip.log) )); crossing=$$(figure bus_nets_crossing_on_m7 $(TRIAL)/routes.log); \
	off=$$(figure bus_m7_pieces_off_reserved $(TRIAL)/routes.log); \
	echo "supply pins joined at M9 $$joined of $$pins, router markers and layout faults $$markers, bus nets over the block on M7 $$crossing of 8, pieces off the reserved tracks $$off"; \
	printf "%-18s %-8s %10s %10s %10s\n" path corner model flat difference > $(TRIAL)/summary.txt; \
	for corner in $(HANDOFF_CORNERS); do \
		for key in $$(awk '$$1 == "figure" { print $$2 }' $(TRIAL)/timing.model.$$corner.log); do \
			model=$$(figure $$key $(TRIAL)/timing.model.$$corner.log); flat=$$(figure $$key $(TRIAL)/timing.flat.$$corner.log); \
			printf "%-18s %-8s %10s %10s %10s\n" $$key $$corner $$model $$flat \
				$$(awk -v a=$$model -v b=$$flat 'BEGIN { if (a == "none" || b == "none") print "-"; else printf "%.1f", a - b }'); \
		done; \
	done >> $(TRIAL)/summary.txt; \
	printf "\n%-18s %-8s %10s %10s\n" "block alone" corner setup hold >> $(TRIAL)/summary.txt; \
	for session in $(STANDALONE_SESSIONS); do \
		printf "%-18s %-8s %10s %10s\n" $${session%.*} $${session#*.} \
			$$(figure standalone_setup_ps $(TRIAL)/standalone.$$session.log) $$(figure standalone_hold_ps $(TRIAL)/standalone.$$session.log); \
	done >> $(TRIAL)/summary.txt; \
	cat $(TRIAL)/summary.txt; \
	[ "$$joined" = "$$pins" ] && [ "$$markers" = 0 ] && [ "$$crossing" = 8 ] && [ "$$off" = 0 ] || exit 1
	$(call require_passed,$^)
