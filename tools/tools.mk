# Command lines of synthesis (gatesyn), simulation (Poppy) and equivalence (eqcheck)

TOOL_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

# Slow-corner Liberty
# The first file sets the units, and the macros' files are in ns, so the cells of every flavor come first.
KIT_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIBERTY_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBERTY := $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x256,$(KIT_LIBERTY_DIR)/$(macro).lib)
SLOW_LIBERTY := $(SLOW_CELL_LIBERTY) $(MACRO_LIBERTY)

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
LANE_SYNTH := $(BUILD)/match_lane/synth
TOP_SYNTH := $(BUILD)/match_engine/synth

# Cells by threshold flavor, from the instances of kit cells in a netlist
COUNT_CELLS := awk '$$1 ~ /_ASAP7_75t_/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	END { printf "cells %d\nslvt_cells %d\nslvt_share_pct %.1f\n", cells, slvt, cells ? 100 * slvt / cells : 0 }'

# $(1) top, $(2) black boxes, $(3) sources
define run_synthesis
	@echo "synthesis of $(1) in $(@D)"
	@LIBERTY="$(SLOW_LIBERTY)" $(SYNTH) tools/synth.tcl $(1) $(@D) constraints/$(1).func.sdc "$(2)" $(3) \
		> $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@$(COUNT_CELLS) $@ > $(@D)/cells.txt
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@cat $(@D)/cells.txt
endef

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/match_lane.v
synth-top: $(TOP_SYNTH)/match_engine.v

$(LANE_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,tools/synth.tcl constraints/match_lane.func.sdc $(LANE_RTL),$(SYNTH_VERSION) $(SLOW_LIBERTY))

$(LANE_SYNTH)/match_lane.v: $(LANE_SYNTH)/inputs.sha256
	$(call run_synthesis,match_lane,,$(LANE_RTL))

# The lane is hardened, so the top is built around it as a black box.
$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,tools/synth.tcl constraints/match_engine.func.sdc $(TOP_RTL),$(SYNTH_VERSION) $(SLOW_LIBERTY))

$(TOP_SYNTH)/match_engine.v: $(TOP_SYNTH)/inputs.sha256
	$(call run_synthesis,match_engine,match_lane,$(TOP_RTL))

# Simulation
# $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(TOOL_THREADS) -f $(1) --top $(2) --seed $(3) $(4)
SIM_NETLIST_FLAGS := -nospecify
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
SIM_VERILATE := $(SIM) verilate --threads $(TOOL_THREADS)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
SIM_CHECK_THREADS := 2
SIM_CHECK = $(SIM) sim --threads $(SIM_CHECK_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# Equivalence of the lane's placed netlist with its RTL
# The checker refuses links and inputs in its own folder, so it runs in the real folder with the inputs in in/.
# Scan is compared in functional mode, with scan_en low and the chain outputs taken off both designs.
# The netlist must agree with the RTL for every value of an x of the RTL (golden_x: free). The lane's RTL has no x
# source left, and a read past the end of an array, as align_words once had, leaves the proof undecided.
EQUIV := eqcheck
EQUIV_BUDGET_S := 900
LANE_EQUIV := $(BUILD)/match_lane/eqcheck

.PHONY: equiv-lane
equiv-lane: $(LANE_EQUIV)/equivalent

$(LANE_EQUIV)/inputs.sha256: FORCE
	$(call content_stamp,$(LANE_PLACED_NETLIST) $(LANE_RTL) tools/eqcheck.yaml tools/strip_ports.py,$(SYNTH_VERSION) $(shell $(EQUIV) --version 2>/dev/null))

$(LANE_EQUIV)/equivalent: $(LANE_EQUIV)/inputs.sha256 $(LANE_SYNTH)/match_lane.v
	@rm -rf $(LANE_EQUIV)/work $@
	@mkdir -p $(LANE_EQUIV)/work/in
	@echo "reference of match_lane in $(LANE_EQUIV)/work"
	@$(SYNTH) ref --top match_lane $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
		--findings $(LANE_EQUIV)/work/findings.txt -o $(LANE_EQUIV)/work/in/ref.v $(LANE_RTL) \
		> $(LANE_EQUIV)/work/ref.log 2>&1 || { tail -n 20 $(LANE_EQUIV)/work/ref.log; exit 1; }
	@python3 tools/strip_ports.py match_lane scan_out < $(LANE_PLACED_NETLIST) > $(LANE_EQUIV)/work/in/net.v
	@cp -r $(LANE_SYNTH)/stages $(LANE_EQUIV)/work/in/stages
	@sed -e "s|@TOP@|match_lane|" -e "s|@CLOCKS@|'core_clk'|" -e "s|@RESET@|core_rst_n: 0|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
		-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach file,$(SLOW_LIBERTY),'$(file)'))|" \
		tools/eqcheck.yaml > $(LANE_EQUIV)/work/job.yaml
	@echo "equivalence of $(LANE_PLACED_NETLIST) with the RTL"
	@cd "$$(realpath $(LANE_EQUIV)/work)" && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.log; \
		if [ $$status -ne 0 ]; then tail -n 20 eqcheck.log; echo "exit $$status, and only 0 passes"; exit 1; fi
	@if grep "Verdict" $(LANE_EQUIV)/work/eqcheck.log | grep -q "golden_x"; then \
		echo "the pass let an x of the RTL take any value, and the job must hold every value"; exit 1; fi
	@touch $@
