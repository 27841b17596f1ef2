# Scan shift through every chain, and the four-state reset

CHECK_RUNS := $(BUILD)/checks
LANE_FLOW ?= $(BUILD)/match_lane/flow
TOP_FLOW ?= $(BUILD)/match_engine/flow
KIT_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_VERILOG_DIR)/asap7sc7p5t_*.v)) $(KIT_VERILOG_DIR)/empty.v
MACRO_SIM_MODELS := $(sort $(wildcard rtl/macros/*.v))
NETLIST_SIM_MODELS := $(KIT_CELL_MODELS) $(MACRO_SIM_MODELS)

# One simulation, whose exit status and verdict line go to verdict.txt, so
# that a failure stays on record until its inputs change
# $(1) bench, $(2) arguments, $(3) verdict word
define sim_check_run
	@echo "simulation of $(1) in $(@D)"
	@$(call SIM_CHECK,$(@D)/files.f,$(1),1,$(2)) > $(@D)/sim.log 2>&1; status=$$?; \
		verdict=$$(grep -E "^$(3) (PASS|FAIL)" $(@D)/sim.log | tail -n 1); \
		echo "$$status $${verdict:-no verdict}" > $@
endef

# $(1) verdict files, each of which must show exit 0 and a pass
define expect_sim_pass
	@failed=0; \
	for verdict in $(1); do \
		printf "%-32s %s\n" "$$(dirname $$verdict)" "$$(cut -d' ' -f2- $$verdict)"; \
		if ! grep -qE "^0 [A-Z]+ PASS" $$verdict; then \
			failed=1; \
			grep -m 5 -E "^(ERROR|FATAL)" $$(dirname $$verdict)/sim.log | sed 's/^/    /'; \
		fi; \
	done; \
	exit $$failed
endef

# $(1) pairs of a verdict file and the words that its first error must contain
define expect_sim_failure
	@failed=0; \
	for pair in $(1); do \
		verdict=$${pair%%:*}; word=$${pair#*:}; log=$$(dirname $$verdict)/sim.log; \
		printf "%-32s %s\n" "$$(dirname $$verdict)" "$$(cut -d' ' -f2- $$verdict)"; \
		if grep -qE "^0 " $$verdict; then \
			echo "    the bad input passed"; failed=1; \
		elif ! grep -qE "^[0-9]+ [A-Z]+ FAIL" $$verdict || ! grep -m 1 -E "^(ERROR|FATAL)" $$log | grep -q "$$word"; then \
			echo "    the bad input failed for another reason"; failed=1; \
			grep -m 5 -E "^(ERROR|FATAL)" $$log | sed 's/^/    /'; \
		else \
			grep -m 2 "^ERROR" $$log | sed 's/^/    /'; \
		fi; \
	done; \
	exit $$failed
endef

# Scan shift
# The netlists are the hand-off netlists of both levels, written from the final
# databases after the top's ECO stage. The top's netlist holds the lane as a
# black box, so the lane's netlist fills all four places.
SCAN_LANE_NETLIST ?= $(HANDOFF)/match_lane.v
SCAN_TOP_NETLIST ?= $(HANDOFF)/match_engine.v
SCAN_LANE_DEPENDS ?= $(SCAN_LANE_NETLIST)
SCAN_TOP_DEPENDS ?= $(SCAN_TOP_NETLIST)
SCAN_LANE_CUT := 7
SCAN_TOP_CUT := 101

# $(1) run folder, $(2) level, $(3) bench, $(4) level netlist, $(5) lane netlist inside the level,
# $(6) chain to cut, $(7) targets that write the netlists
define scan_shift_run
$(1)/inputs.sha256: FORCE $(7)
	$$(call content_stamp,scripts/scan_shift.py tb/scan/scan_shifter.sv tb/scan/$(3).sv $(NETLIST_SIM_MODELS) $(4) $(5),$$(SIM_VERSION) $(6))

$(1)/verdict.txt: $(1)/inputs.sha256
	@python3 scripts/scan_shift.py --top $(2) --netlist $(4) $(addprefix --partition ,$(5)) $(addprefix --cut ,$(6)) \
		--models $(KIT_CELL_MODELS) --out $(1) > $(1)/trace.txt 2>&1 || { cat $(1)/trace.txt; exit 1; }
	@cat $(1)/trace.txt
	@printf "%s\n" $(NETLIST_SIM_MODELS) tb/scan/scan_shifter.sv tb/scan/$(3).sv > $(1)/files.f
	@cat $(1)/netlists.f >> $(1)/files.f
	$$(call sim_check_run,$(3),$$(SIM_NETLIST_FLAGS) +chains=$(1)/chains.hex,SCAN)
endef

$(eval $(call scan_shift_run,$(CHECK_RUNS)/scan/lane,match_lane,scan_shift_lane_tb,$(SCAN_LANE_NETLIST),,,$(SCAN_LANE_DEPENDS)))
$(eval $(call scan_shift_run,$(CHECK_RUNS)/scan/engine,match_engine,scan_shift_engine_tb,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),,$(SCAN_TOP_DEPENDS) $(SCAN_LANE_DEPENDS)))

# Each bad copy has one link of a chain tied low
$(eval $(call scan_shift_run,$(CHECK_RUNS)/scan_cases/lane,match_lane,scan_shift_lane_tb,$(SCAN_LANE_NETLIST),,$(SCAN_LANE_CUT),$(SCAN_LANE_DEPENDS)))
$(eval $(call scan_shift_run,$(CHECK_RUNS)/scan_cases/engine,match_engine,scan_shift_engine_tb,$(SCAN_TOP_NETLIST),$(SCAN_LANE_NETLIST),$(SCAN_TOP_CUT),$(SCAN_TOP_DEPENDS) $(SCAN_LANE_DEPENDS)))

# Four-state reset
# The kit's models come in one threshold flavor, and flavors differ only in timing.
RESET_NETLISTS := $(CHECK_RUNS)/reset/netlists
TO_MODEL_FLAVOR := sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g'

$(RESET_NETLISTS)/match_lane.v: $(LANE_SYNTH)/match_lane.v
	@mkdir -p $(@D)
	$(TO_MODEL_FLAVOR) $< > $@

$(RESET_NETLISTS)/match_engine.v: $(TOP_SYNTH)/match_engine.v
	@mkdir -p $(@D)
	$(TO_MODEL_FLAVOR) $< > $@

# The bad copy of the RTL loses the reset of the lane's token output register.
RESET_BROKEN_FILE := rtl/lane/token_fifo.sv
RESET_BROKEN_REGISTER := output_valid
RESET_BROKEN_COPY := $(CHECK_RUNS)/reset_cases/rtl/$(notdir $(RESET_BROKEN_FILE))

$(RESET_BROKEN_COPY): $(RESET_BROKEN_FILE)
	@mkdir -p $(@D)
	sed '/if (!rst_n) begin/,/end else begin/{/^[[:space:]]*$(RESET_BROKEN_REGISTER)[[:space:]]*<=/d}' $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" = 1 \
		|| { echo "no single reset of $(RESET_BROKEN_REGISTER) in $<"; rm -f $@; exit 1; }

RESET_RTL_MODELS := $(MACRO_SIM_MODELS) tb/cells/icg_cell.sv
RESET_LANE_RTL := $(LANE_RTL) $(RESET_RTL_MODELS)
RESET_TOP_RTL := $(TOP_RTL) $(RESET_RTL_MODELS)
RESET_LANE_NETLIST := $(NETLIST_SIM_MODELS) $(RESET_NETLISTS)/match_lane.v
RESET_TOP_NETLIST := $(RESET_LANE_NETLIST) $(RESET_NETLISTS)/match_engine.v

# $(1) run folder, $(2) bench, $(3) sources, $(4) arguments
define reset_run
$(1)/inputs.sha256: FORCE $(3)
	$$(call content_stamp,tb/reset/$(2).sv $(3),$$(SIM_VERSION) $(4))

$(1)/verdict.txt: $(1)/inputs.sha256
	@printf "%s\n" $(3) tb/reset/$(2).sv > $(1)/files.f
	$$(call sim_check_run,$(2),$(4),RESET)
endef

$(eval $(call reset_run,$(CHECK_RUNS)/reset/lane_rtl,reset_lane_tb,$(RESET_LANE_RTL),))
$(eval $(call reset_run,$(CHECK_RUNS)/reset/engine_rtl,reset_engine_tb,$(RESET_TOP_RTL),))
$(eval $(call reset_run,$(CHECK_RUNS)/reset/lane_synth,reset_lane_tb,$(RESET_LANE_NETLIST),$(SIM_NETLIST_FLAGS)))
$(eval $(call reset_run,$(CHECK_RUNS)/reset/engine_synth,reset_engine_tb,$(RESET_TOP_NETLIST),$(SIM_NETLIST_FLAGS)))
$(eval $(call reset_run,$(CHECK_RUNS)/reset_cases/lane_rtl,reset_lane_tb,$(subst $(RESET_BROKEN_FILE),$(RESET_BROKEN_COPY),$(RESET_LANE_RTL)),))
$(eval $(call reset_run,$(CHECK_RUNS)/reset_cases/engine_rtl,reset_engine_tb,$(subst $(RESET_BROKEN_FILE),$(RESET_BROKEN_COPY),$(RESET_TOP_RTL)),))

# Targets
.PHONY: scan-shift scan-shift-cases reset-check reset-check-cases sim-checks sim-checks-cases

scan-shift: $(CHECK_RUNS)/scan/lane/verdict.txt $(CHECK_RUNS)/scan/engine/verdict.txt
	$(call expect_sim_pass,$^)

scan-shift-cases: $(CHECK_RUNS)/scan_cases/lane/verdict.txt $(CHECK_RUNS)/scan_cases/engine/verdict.txt
	$(call expect_sim_failure,$(CHECK_RUNS)/scan_cases/lane/verdict.txt:"chain $(SCAN_LANE_CUT):" \
		$(CHECK_RUNS)/scan_cases/engine/verdict.txt:"chain $(SCAN_TOP_CUT):")

reset-check: $(foreach run,lane_rtl engine_rtl lane_synth engine_synth,$(CHECK_RUNS)/reset/$(run)/verdict.txt)
	$(call expect_sim_pass,$^)

reset-check-cases: $(CHECK_RUNS)/reset_cases/lane_rtl/verdict.txt $(CHECK_RUNS)/reset_cases/engine_rtl/verdict.txt
	$(call expect_sim_failure,$(CHECK_RUNS)/reset_cases/lane_rtl/verdict.txt:token_valid \
		$(CHECK_RUNS)/reset_cases/engine_rtl/verdict.txt:token_valid)

sim-checks: scan-shift reset-check
sim-checks-cases: scan-shift-cases reset-check-cases
