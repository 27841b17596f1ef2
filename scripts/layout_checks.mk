# Layout targets that sign-off does not measure, on both levels and on the engine timed flat

# Stage and layouts checked
# The routed stage of each level is the default. Set CHECK_STAGE=4_place (or 5_clock) for placement estimates, and the flow
# folders to check another copy of the layout.
CHECK_STAGE ?= final
LANE_CHECK_STAGE ?= $(if $(filter final,$(CHECK_STAGE)),9_final,$(CHECK_STAGE))
TOP_CHECK_STAGE ?= $(if $(filter final,$(CHECK_STAGE)),6_final,$(CHECK_STAGE))
LANE_CHECK_FLOW ?= $(LANE_FLOW)
TOP_CHECK_FLOW ?= $(TOP_FLOW)
CHECK_OUT := $(BUILD)/checks_layout/$(CHECK_STAGE)

# Targets of the specification
SLVT_LIMIT_PCT := 28
PARTITION_UTILIZATION_PCT := 52
PARTITION_UTILIZATION_TOLERANCE := 2
CHANNEL_LIMIT_UM := 12
SKEW_LIMIT_PS := 100
INSERTION_LIMIT_PS := 595
MACRO_TOLERANCE_PS := 20

# Planned early clock of each macro group against its level's register mean, at each corner
LANE_MACRO_OFFSET_SLOW_PS ?= 60
LANE_MACRO_OFFSET_FAST_PS ?= 39
STORE_MACRO_OFFSET_SLOW_PS ?= 35
STORE_MACRO_OFFSET_FAST_PS ?= 23

# Paths from an input port to an output port that may exist, as module:input:output (bus names without index)
PORT_PATHS_ALLOWED := match_engine:in_tag:in_ready match_engine:in_config:in_ready match_engine:in_bytes:in_ready \
	match_engine:in_last:in_ready

# Netlists and parasitics of both levels
# By default each level's netlist and parasitics are written from its stage database, extracted when it is
# routed and estimated when it is placed. Routed ones from elsewhere drop in through these four variables.
LANE_FLAT_NETLIST ?= $(CHECK_OUT)/match_lane.v
LANE_FLAT_SPEF ?= $(CHECK_OUT)/match_lane.spef
TOP_FLAT_NETLIST ?= $(CHECK_OUT)/match_engine.v
TOP_FLAT_SPEF ?= $(CHECK_OUT)/match_engine.spef
CHECK_LANE_VIEWS = LANE_VIEWS=$(abspath $(LANE_CHECK_FLOW))/views

# $(1) level, $(2) flow folder, $(3) stage
define level_parasitics
$(CHECK_OUT)/$(1).sha256: FORCE $(2)/$(3).odb
	$$(call content_stamp,$(2)/$(3).odb scripts/level_parasitics.tcl flow/common.tcl flow/$(1)/setup.tcl \
		constraints/$(1).func.sdc,$$(PNR_VERSION))

$(CHECK_OUT)/$(1).spef: $(CHECK_OUT)/$(1).sha256
	$$(call pnr_stage,$$(call flow_env,$(1),$(2),constraints/$(1).func.sdc,$(2)/$(3).v) $$(CHECK_LANE_VIEWS) \
		LEVEL=$(1) STAGE=$(3) SPEF_OUT=$$(abspath $$@) NETLIST_OUT=$$(abspath $(CHECK_OUT)/$(1).v),\
		scripts/level_parasitics.tcl,$(CHECK_OUT)/$(1).parasitics.log)

$(CHECK_OUT)/$(1).v: $(CHECK_OUT)/$(1).spef
endef

$(eval $(call level_parasitics,match_lane,$(LANE_CHECK_FLOW),$(LANE_CHECK_STAGE)))
$(eval $(call level_parasitics,match_engine,$(TOP_CHECK_FLOW),$(TOP_CHECK_STAGE)))

# Sessions on the flat engine
FLAT_INPUTS = $(LANE_FLAT_NETLIST) $(LANE_FLAT_SPEF) $(TOP_FLAT_NETLIST) $(TOP_FLAT_SPEF)
FLAT_SCRIPTS := scripts/flat_design.tcl scripts/port_budgets.tcl flow/common.tcl flow/match_lane/setup.tcl \
	flow/match_engine/setup.tcl

# $(1) mode, $(2) corner, $(3) constraints, $(4) report
flat_env = $(call flow_env,match_engine,$(CHECK_OUT),$(3),$(TOP_FLAT_NETLIST)) $(CHECK_LANE_VIEWS) \
	DFM_RULES=$(abspath $(TOP_CHECK_FLOW))/dfm/rules.tcl MODE=$(1) CORNER=$(2) MODE_SDC=$(abspath $(3)) \
	TOP_NETLIST=$(abspath $(TOP_FLAT_NETLIST)) LANE_NETLIST=$(abspath $(LANE_FLAT_NETLIST)) \
	TOP_SPEF=$(abspath $(TOP_FLAT_SPEF)) LANE_SPEF=$(abspath $(LANE_FLAT_SPEF)) REPORT=$(abspath $(4)) \
	SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) LATENCY_LIMIT_PS=$(INSERTION_LIMIT_PS) MACRO_TOLERANCE_PS=$(MACRO_TOLERANCE_PS) \
	LANE_MACRO_OFFSET_PS=$(LANE_MACRO_OFFSET_$(corner_$(2))_PS) STORE_MACRO_OFFSET_PS=$(STORE_MACRO_OFFSET_$(corner_$(2))_PS) \
	PORT_PATHS_ALLOWED="$(PORT_PATHS_ALLOWED)"
corner_slow := SLOW
corner_fast := FAST

# Status files hold each session's exit status; a target fails on any that is not 0.
# $(1) status files
define require_passed
	@failed=0; for status in $(1); do [ "$$(cat $$status)" = 0 ] || { echo "failed: $${status%.status}"; failed=1; }; done; \
		exit $$failed
endef

# Flat timing, every mode at both corners
FLAT_MODES := func scan_shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))

$(CHECK_OUT)/flat_timing.sha256: FORCE $(FLAT_INPUTS) $(TOP_CHECK_FLOW)/dfm/rules.tcl
	$(call content_stamp,$(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/flat_timing.tcl \
		$(foreach mode,$(FLAT_MODES),constraints/match_engine.$(mode).sdc),$(PNR_VERSION) $(PORT_PATHS_ALLOWED))

$(CHECK_OUT)/flat_timing.%.status: $(CHECK_OUT)/flat_timing.sha256
	$(call pnr_check,$(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),constraints/match_engine.$(word 1,$(subst ., ,$*)).sdc,$(@:.status=.rpt)),\
		scripts/flat_timing.tcl,$(@:.status=.log),$@)

FLAT_STATUS := $(foreach session,$(FLAT_SESSIONS),$(CHECK_OUT)/flat_timing.$(session).status)

# Clock skew and insertion delay, functional mode at both corners
SKEW_CORNERS := slow fast

$(CHECK_OUT)/clock_skew.sha256: FORCE $(FLAT_INPUTS) $(TOP_CHECK_FLOW)/dfm/rules.tcl
	$(call content_stamp,$(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/clock_skew.tcl constraints/match_engine.func.sdc,\
		$(PNR_VERSION) $(SKEW_LIMIT_PS) $(INSERTION_LIMIT_PS) $(MACRO_TOLERANCE_PS) \
		$(foreach group,LANE STORE,$(foreach corner,SLOW FAST,$($(group)_MACRO_OFFSET_$(corner)_PS))))

$(CHECK_OUT)/clock_skew.%.status: $(CHECK_OUT)/clock_skew.sha256
	$(call pnr_check,$(call flat_env,func,$*,constraints/match_engine.func.sdc,$(@:.status=.rpt)),\
		scripts/clock_skew.tcl,$(@:.status=.log),$@)

SKEW_STATUS := $(foreach corner,$(SKEW_CORNERS),$(CHECK_OUT)/clock_skew.$(corner).status)

# SLVT share, partition utilization and channels, from both levels' DEF
LANE_CHECK_DEF ?= $(LANE_CHECK_FLOW)/$(LANE_CHECK_STAGE).def
TOP_CHECK_DEF ?= $(TOP_CHECK_FLOW)/$(TOP_CHECK_STAGE).def
LANE_ABSTRACT ?= $(LANE_CHECK_FLOW)/views/match_lane.lef
CHECK_LEF = $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEF) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(LANE_ABSTRACT)

LAYOUT_TARGETS = openroad -python -exit scripts/layout_targets.py --lane-settings $(LANE_CHECK_FLOW)/settings.txt \
	--lef $(CHECK_LEF) --partition match_lane --slvt-limit-pct $(SLVT_LIMIT_PCT) \
	--utilization-pct $(PARTITION_UTILIZATION_PCT) --utilization-tolerance $(PARTITION_UTILIZATION_TOLERANCE) \
	--channel-limit-um $(CHANNEL_LIMIT_UM)

# $(1) lane DEF, $(2) top DEF, $(3) report, $(4) log
layout_targets = $(LAYOUT_TARGETS) --lane-def $(1) --top-def $(2) --report $(3) > $(4) 2>&1

# Targets
.PHONY: flat-timing clock-skew layout-targets layout-checks layout-checks-cases

# Each report prints its figures and port paths, up to its first path report
flat-timing: $(FLAT_STATUS)
	@for session in $(FLAT_SESSIONS); do sed -n '1,/^max_delay/p' $(CHECK_OUT)/flat_timing.$$session.rpt | sed '$$d'; done
	$(call require_passed,$^)

clock-skew: $(SKEW_STATUS)
	@for corner in $(SKEW_CORNERS); do [ ! -f $(CHECK_OUT)/clock_skew.$$corner.rpt ] || cat $(CHECK_OUT)/clock_skew.$$corner.rpt; echo; done
	$(call require_passed,$^)

layout-targets: $(LANE_CHECK_DEF) $(TOP_CHECK_DEF) $(LANE_ABSTRACT)
	@mkdir -p $(CHECK_OUT)
	@$(call layout_targets,$(LANE_CHECK_DEF),$(TOP_CHECK_DEF),$(CHECK_OUT)/layout_targets.rpt,$(CHECK_OUT)/layout_targets.log); \
		status=$$?; sed -n '/^slvt share/,$$p' $(CHECK_OUT)/layout_targets.log; exit $$status

layout-checks: flat-timing clock-skew layout-targets

# Each check must fail on a bad input of its own
# Flat timing gets a core clock 500 ps shorter, so its worst setup slack must fall by 400 ps at least, and a top
# netlist whose out_valid buffer is fed from in_valid, which must show as a port path not allowed.
# Clock skew gets 3 ns on the clock buffer of one lane register, which the latest arrival must show, and 300 ps
# on the clock buffer of one lane window macro, which must show as the worst macro.
# The layout targets get a lane in SLVT alone, a lane with half its cells gone, and a lane moved 3 um from
# its neighbour.
CASES := $(CHECK_OUT)/cases
TIGHT_SDC := $(CASES)/match_engine.func.tight.sdc
LATE_SDC := $(CASES)/match_engine.func.late_leaf.sdc
LATE_MACRO_SDC := $(CASES)/match_engine.func.late_macro.sdc
JOINED_NETLIST := $(CASES)/match_engine.joined_ports.v

$(CASES)/flat_timing.status: $(CHECK_OUT)/flat_timing.sha256 constraints/match_engine.func.sdc scripts/layout_checks.mk
	@mkdir -p $(CASES)
	grep -q -- "-period 909 " constraints/match_engine.func.sdc
	sed "s/-period 909 /-period 409 /" constraints/match_engine.func.sdc > $(TIGHT_SDC)
	$(call pnr_check,$(call flat_env,func,slow,$(TIGHT_SDC),$(@:.status=.rpt)),scripts/flat_timing.tcl,$(@:.status=.log),$@)

$(CASES)/clock_skew.status: $(CHECK_OUT)/clock_skew.sha256 constraints/match_engine.func.sdc scripts/layout_checks.mk
	@mkdir -p $(CASES)
	{ cat constraints/match_engine.func.sdc; \
	  echo 'set lane [get_full_name [lindex [get_cells -filter "ref_name == match_lane" *] 0]]'; \
	  echo 'foreach sink [all_registers -clock_pins] {'; \
	  echo '  set leaf [get_pins -of_objects [get_nets -of_objects $$sink] -filter "direction == output"]'; \
	  echo '  set buffer [get_cells -of_objects $$leaf]'; \
	  echo '  if {[string match $$lane/* [get_full_name $$sink]] && [get_property $$buffer is_buffer]} break'; \
	  echo '}'; \
	  echo 'set_assigned_delay -cell -from [get_pins -of_objects $$buffer -filter "direction == input"] -to $$leaf 3000'; \
	} > $(LATE_SDC)
	$(call pnr_check,$(call flat_env,func,slow,$(LATE_SDC),$(@:.status=.rpt)),scripts/clock_skew.tcl,$(@:.status=.log),$@)

$(CASES)/port_paths.status: $(CHECK_OUT)/flat_timing.sha256 scripts/layout_checks.mk
	@mkdir -p $(CASES)
	perl -0pe 's/\.A\([^()]*\),(\s*\.Y\(out_valid\)\);)/.A(in_valid),$$1/' $(TOP_FLAT_NETLIST) > $(JOINED_NETLIST)
	! cmp -s $(TOP_FLAT_NETLIST) $(JOINED_NETLIST)
	$(call pnr_check,$(call flat_env,func,slow,constraints/match_engine.func.sdc,$(@:.status=.rpt)) \
		TOP_NETLIST=$(abspath $(JOINED_NETLIST)),scripts/flat_timing.tcl,$(@:.status=.log),$@)

$(CASES)/clock_skew_macro.status: $(CHECK_OUT)/clock_skew.sha256 constraints/match_engine.func.sdc scripts/layout_checks.mk
	@mkdir -p $(CASES)
	{ cat constraints/match_engine.func.sdc; \
	  echo 'set macro [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] 0]'; \
	  echo 'foreach pin [get_pins -of_objects $$macro -filter "direction == input"] {'; \
	  echo '  if {[get_property $$pin is_clock]} break'; \
	  echo '}'; \
	  echo 'set leaf [get_pins -of_objects [get_nets -of_objects $$pin] -filter "direction == output"]'; \
	  echo 'set buffer [get_cells -of_objects $$leaf]'; \
	  echo 'set_assigned_delay -cell -from [get_pins -of_objects $$buffer -filter "direction == input"] -to $$leaf 300'; \
	  echo 'puts "late macro [get_full_name $$pin]"'; \
	} > $(LATE_MACRO_SDC)
	$(call pnr_check,$(call flat_env,func,slow,$(LATE_MACRO_SDC),$(@:.status=.rpt)),scripts/clock_skew.tcl,$(@:.status=.log),$@)

# $(1) figure, $(2) report
report_figure = $$(awk '$$1 == "$(1)" { print $$2 }' $(2))

layout-checks-cases: $(CASES)/flat_timing.status $(CHECK_OUT)/flat_timing.func.slow.status $(CASES)/port_paths.status \
		$(CASES)/clock_skew.status $(CASES)/clock_skew_macro.status $(LANE_CHECK_DEF) $(TOP_CHECK_DEF)
	@[ "$$(cat $(CASES)/flat_timing.status)" != 0 ] || { echo "flat timing passed the tightened clock"; exit 1; }
	@good=$(call report_figure,setup_wns_ps,$(CHECK_OUT)/flat_timing.func.slow.rpt); \
		bad=$(call report_figure,setup_wns_ps,$(CASES)/flat_timing.rpt); \
		echo "case flat timing: setup_wns_ps $$good ps, $$bad ps with the tightened clock"; \
		awk -v good="$$good" -v bad="$$bad" 'BEGIN { exit !(good != "" && bad != "" && bad <= good - 400) }' \
		|| { echo "flat timing failed the tightened clock for another reason"; exit 1; }
	@[ "$$(cat $(CASES)/port_paths.status)" != 0 ] || { echo "flat timing passed the joined ports"; exit 1; }
	@line=$$(grep -E "^top +in_valid +out_valid .* not allowed$$" $(CASES)/port_paths.rpt); \
		[ -n "$$line" ] || { echo "flat timing failed the joined ports for another reason"; exit 1; }; \
		echo "case port paths: $$line"
	@[ "$$(cat $(CASES)/clock_skew.status)" != 0 ] || { echo "clock skew passed the late leaf"; exit 1; }
	@latest=$$(awk '$$1 == "figure" && $$2 == "core_clk_insertion_ps" { print $$3 }' $(CASES)/clock_skew.log); \
		echo "case clock skew: core_clk insertion $$latest ps with the late leaf"; \
		awk -v latest="$$latest" 'BEGIN { exit !(latest != "" && latest >= 3000) }' \
		&& grep -q "core_clk skew .* is over" $(CASES)/clock_skew.log \
		|| { echo "clock skew failed the late leaf for another reason"; exit 1; }
	@[ "$$(cat $(CASES)/clock_skew_macro.status)" != 0 ] || { echo "clock skew passed the late macro"; exit 1; }
	@macro=$$(awk '$$1 == "late" && $$2 == "macro" { print $$3 }' $(CASES)/clock_skew_macro.log); \
		off=$$(awk '$$1 == "figure" && $$2 == "core_clk_worst_macro_ps" { print $$3 }' $(CASES)/clock_skew_macro.log); \
		echo "case clock skew: worst macro $$off ps from its target with 300 ps on $$macro"; \
		awk -v off="$$off" 'BEGIN { exit !(off != "" && off >= 150) }' \
		&& grep -qF "worst macro $$off ps from its target at $$macro" $(CASES)/clock_skew_macro.rpt \
		&& grep -q "macro clock pins more than" $(CASES)/clock_skew_macro.log \
		|| { echo "clock skew failed the late macro for another reason"; exit 1; }
	@$(LAYOUT_TARGETS) --lane-def $(LANE_CHECK_DEF) --top-def $(TOP_CHECK_DEF) --write-cases $(CASES) > $(CASES)/write.log 2>&1 \
		|| { tail -n 20 $(CASES)/write.log; exit 1; }
	@grep "^case " $(CASES)/write.log
	@for pair in slvt:"slvt share match_lane" utilization:"partition utilization" channel:"channel "; do \
		case=$${pair%%:*}; row=$${pair#*:}; lane=$(LANE_CHECK_DEF); top=$(TOP_CHECK_DEF); \
		if [ $$case = channel ]; then top=$(CASES)/channel.def; else lane=$(CASES)/$$case.def; fi; \
		if $(call layout_targets,$$lane,$$top,$(CASES)/$$case.rpt,$(CASES)/$$case.log); then \
			echo "layout targets passed the bad $$case input"; exit 1; fi; \
		grep -E "^$$row.* FAIL " $(CASES)/$$case.rpt || { echo "the bad $$case input failed for another reason"; exit 1; }; \
	done
