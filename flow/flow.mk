# Layout of the lane and the top

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
LANE_FLOW ?= $(BUILD)/match_lane/flow
TOP_FLOW ?= $(BUILD)/match_engine/flow
LANE_NETLIST ?= $(LANE_SYNTH)/match_lane.v
TOP_NETLIST ?= $(TOP_SYNTH)/match_engine.v
LANE_SDC := constraints/match_lane.func.sdc
LANE_VIEWS_SDC := constraints/match_lane.views.sdc
TOP_SDC := constraints/match_engine.func.sdc

LANE_PLACE_TARGET := ci-lane-gpl
LANE_PLACED_NETLIST := $(LANE_FLOW)/3_global_place.v
LANE_PLACED_DEF := $(LANE_FLOW)/3_global_place.def
TARGETS_CHECK_TARGET := ci-floorplan-check

FLOW_COMMON := flow/common.tcl scripts/scan_swap.tcl scripts/scan_stitch.tcl $(PNR_INPUTS)
CELL_LEF := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
SEQ_LIBERTY := $(foreach vt,LVT RVT SLVT,$(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Layout tool settings of one level alone, sourced by its setup.tcl
LEVEL_HOOKS_match_engine := tools/pnr_top.tcl

# Environment of a stage session
# $(1) level, $(2) build folder, $(3) SDC, $(4) netlist
flow_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow SCRIPTS_DIR=$(CURDIR)/scripts \
	BUILD_DIR=$(abspath $(2)) DESIGN_SDC=$(abspath $(3)) NETLIST=$(abspath $(4)) \
	DFM_RULES=$(abspath $(2))/dfm/rules.tcl LANE_VIEWS=$(abspath $(LANE_FLOW))/views

# One stage of a level, rerun when the content of its inputs changes
# $(1) level, $(2) build folder, $(3) stage, $(4) script, $(5) inputs, $(6) SDC, $(7) netlist
define flow_stage
$(2)/$(3).sha256: FORCE $(5) $(2)/dfm/rules.tcl
	$$(call content_stamp,$(5) flow/$(1)/setup.tcl flow/$(1)/$(4).tcl $(FLOW_COMMON) $(LEVEL_HOOKS_$(1)) $(6) $(2)/dfm/rules.tcl,$$(PNR_VERSION))

$(2)/$(3).odb: $(2)/$(3).sha256
	$$(call pnr_stage,$$(call flow_env,$(1),$(2),$(6),$(7)),flow/$(1)/$(4).tcl,$(2)/$(3).log)
endef

# Manufacturability rules of each level
# $(1) level, $(2) build folder
define flow_rules
$(2)/dfm/rules.sha256: FORCE
	$$(call content_stamp,scripts/dfm_rules.py $(TECH_LEF) $(CELL_LEF) $(SEQ_LIBERTY),$(1))

$(2)/dfm/rules.tcl: $(2)/dfm/rules.sha256
	python3 scripts/dfm_rules.py --level $(1) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
		--liberty $(SEQ_LIBERTY) --out $(2)/dfm
endef

$(eval $(call flow_rules,match_lane,$(LANE_FLOW)))
$(eval $(call flow_rules,match_engine,$(TOP_FLOW)))

# Lane
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),1_floorplan,floorplan,$(LANE_NETLIST),$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),2_power,power,$(LANE_FLOW)/1_floorplan.odb,$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),3_global_place,global_place,$(LANE_FLOW)/2_power.odb,$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),4_place,place,$(LANE_FLOW)/3_global_place.odb,$(LANE_SDC),$(LANE_NETLIST)))

# Lane views for the top, from the routed lane, each corner in a session of
# its own so that no view takes another corner's delays
LANE_VIEW_CORNERS := slow fast typical
LANE_VIEW_FILES := $(LANE_FLOW)/views/match_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_FLOW)/views/match_lane_$(corner).lib \
	$(LANE_FLOW)/views/match_lane_$(corner).clock)

$(LANE_FLOW)/views/inputs.sha256: FORCE $(LANE_FLOW)/9_final.odb
	$(call content_stamp,$(LANE_FLOW)/9_final.odb flow/match_lane/setup.tcl flow/match_lane/views.tcl $(FLOW_COMMON) $(LANE_VIEWS_SDC) constraints/match_lane.func.sdc,$(PNR_VERSION))

lane_view_env = $(call flow_env,match_lane,$(LANE_FLOW),$(LANE_VIEWS_SDC),$(LANE_NETLIST)) VIEW_CORNER=$(1)

$(LANE_FLOW)/views/match_lane.lef: $(LANE_FLOW)/views/inputs.sha256 $(LANE_FLOW)/9_final.odb
	$(call pnr_stage,$(call lane_view_env,slow),flow/match_lane/views.tcl,$(LANE_FLOW)/views/slow.log)
	$(call pnr_stage,$(call lane_view_env,fast),flow/match_lane/views.tcl,$(LANE_FLOW)/views/fast.log)
	$(call pnr_stage,$(call lane_view_env,typical),flow/match_lane/views.tcl,$(LANE_FLOW)/views/typical.log)

$(filter-out %.lef,$(LANE_VIEW_FILES)): $(LANE_FLOW)/views/match_lane.lef

# Top, around the lane's placed views
TOP_FENCES := flow/match_engine/fences.tcl
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),1_floorplan,floorplan,$(TOP_NETLIST) $(LANE_VIEW_FILES) $(TOP_FENCES),$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),2_power,power,$(TOP_FLOW)/1_floorplan.odb $(TOP_FENCES),$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),3_global_place,global_place,$(TOP_FLOW)/2_power.odb $(TOP_FENCES),$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),4_place,place,$(TOP_FLOW)/3_global_place.odb $(TOP_FENCES),$(TOP_SDC),$(TOP_NETLIST)))

# Clock trees, outside CI
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),5_clock,clock,$(LANE_FLOW)/4_place.odb,$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),5_clock,clock,$(TOP_FLOW)/4_place.odb $(TOP_FENCES) scripts/port_budgets.tcl,$(TOP_SDC),$(TOP_NETLIST)))

# Lane routing, fill and the final database
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),6_global_route,global_route,$(LANE_FLOW)/5_clock.odb,$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),7_route,route,$(LANE_FLOW)/6_global_route.odb,$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),8_fill,fill,$(LANE_FLOW)/7_route.odb,$(LANE_SDC),$(LANE_NETLIST)))
$(eval $(call flow_stage,match_lane,$(LANE_FLOW),9_final,final,$(LANE_FLOW)/8_fill.odb,$(LANE_SDC),$(LANE_NETLIST)))

# The final stage writes the lane's netlist beside its database
$(LANE_FLOW)/9_final.v: $(LANE_FLOW)/9_final.odb ;

# GDS of the final lane, the kit's cells merged by KLayout; the macros have no
# layout in the kit and stay empty cells
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_MACROS := fakeregfile_128x64 fakeram_256x64

$(LANE_FLOW)/9_final.gds: $(LANE_FLOW)/9_final.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEF) --gds $(CELL_GDS) --def $(LANE_FLOW)/9_final.def \
		--empty $(LANE_MACROS) --out $@ > $(LANE_FLOW)/9_final.gds.log 2>&1 || { tail -n 20 $(LANE_FLOW)/9_final.gds.log; exit 1; }
	@tail -n 1 $(LANE_FLOW)/9_final.gds.log

# The first stage of each level also needs its rules and netlist built
$(LANE_FLOW)/1_floorplan.sha256: $(LANE_FLOW)/dfm/rules.tcl $(LANE_NETLIST)
$(TOP_FLOW)/1_floorplan.sha256: $(TOP_FLOW)/dfm/rules.tcl $(TOP_NETLIST) $(LANE_VIEW_FILES)

# Rule check of a placed level
# $(1) level, $(2) build folder, $(3) stage, $(4) extra LEF
define flow_rule_check
$(2)/$(3).rules: $(2)/$(3).odb
	openroad -python -exit scripts/rule_check.py --rules $(2)/dfm/rules.json --lef $(TECH_LEF) $(CELL_LEF) $(4) \
		--def $(2)/$(3).def --clock core_clk fabric_clk --report $$@
endef

LANE_MACRO_LEF := $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram_256x64.lef
TOP_MACRO_LEF := $(KIT_LEF_DIR)/fakeram7_256x256.lef $(LANE_FLOW)/views/match_lane.lef
$(eval $(call flow_rule_check,match_lane,$(LANE_FLOW),3_global_place,$(LANE_MACRO_LEF)))
$(eval $(call flow_rule_check,match_lane,$(LANE_FLOW),4_place,$(LANE_MACRO_LEF)))
$(eval $(call flow_rule_check,match_lane,$(LANE_FLOW),9_final,$(LANE_MACRO_LEF)))
$(eval $(call flow_rule_check,match_engine,$(TOP_FLOW),4_place,$(TOP_MACRO_LEF)))

# The rule check must fail on a bad input of each rule
rule_cases := padded:padded_cells_with_neighbour reserved:shapes_on_reserved_tracks trunk:trunk_wire_off_layers

rule-check-cases: $(LANE_FLOW)/4_place.odb
	openroad -python -exit scripts/rule_check_cases.py --rules $(LANE_FLOW)/dfm/rules.json \
		--lef $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEF) --def $(LANE_FLOW)/4_place.def --clock core_clk \
		--out $(LANE_FLOW)/rule_cases > $(LANE_FLOW)/rule_cases.log 2>&1 || { tail -n 20 $(LANE_FLOW)/rule_cases.log; exit 1; }
	@grep "^case " $(LANE_FLOW)/rule_cases.log
	@for pair in $(rule_cases); do case=$${pair%%:*}; count=$${pair#*:}; \
		if openroad -python -exit scripts/rule_check.py --rules $(LANE_FLOW)/dfm/rules.json \
			--lef $(TECH_LEF) $(CELL_LEF) $(LANE_MACRO_LEF) --def $(LANE_FLOW)/rule_cases/$$case.def \
			--clock core_clk > $(LANE_FLOW)/rule_cases/$$case.txt 2>&1; then \
			echo "rule check passed the bad $$case input"; exit 1; fi; \
		grep -E "^$$count [1-9]" $(LANE_FLOW)/rule_cases/$$case.txt \
			|| { echo "the bad $$case input failed for another reason"; exit 1; }; \
	done

# Pictures of the placed levels
# Cells are drawn only above a size in pixels, so the layout is drawn fine and
# then scaled down.
# $(1) build folder, $(2) stage, $(3) LEF files, $(4) picture
define flow_picture
$(4): $(1)/$(2).odb
	QT_QPA_PLATFORM=offscreen IMAGE_ARGS="$(TECH_LEF) $(CELL_LEF) $(3) $(1)/$(2).def $(1)/$(2).full.png" \
		IMAGE_RESOLUTION=0.15 openroad -no_splash -exit scripts/layout_image.tcl > $(1)/$(2).image.log 2>&1 \
		|| { tail -n 20 $(1)/$(2).image.log; exit 1; }
	magick $(1)/$(2).full.png -resize 1000x -colors 64 $$@
endef

LANE_PICTURE := $(LANE_FLOW)/match_lane_placed.png
LANE_ROUTED_PICTURE := $(LANE_FLOW)/match_lane_routed.png
TOP_PICTURE := $(TOP_FLOW)/match_engine_placed.png
$(eval $(call flow_picture,$(LANE_FLOW),4_place,$(LANE_MACRO_LEF),$(LANE_PICTURE)))
$(eval $(call flow_picture,$(LANE_FLOW),9_final,$(LANE_MACRO_LEF),$(LANE_ROUTED_PICTURE)))
$(eval $(call flow_picture,$(TOP_FLOW),4_place,$(TOP_MACRO_LEF),$(TOP_PICTURE)))

# Floorplan and scan targets of a placed level
# $(1) level, $(2) build folder, $(3) stage, $(4) macro LEF
define floorplan_check
	openroad -python -exit scripts/floorplan_check.py --level $(1) --flow $(2) --stage $(3) \
		--lef $(TECH_LEF) $(CELL_LEF) $(4) > $(2)/$(3).floorplan_check.log 2>&1; status=$$?; \
		sed -n '/^die_um/,$$p' $(2)/$(3).floorplan_check.log; exit $$status
endef

# Targets
.PHONY: lane-floorplan lane-place lane-views lane-clock lane-global-route lane-route lane-final lane-picture top-place top-clock place pictures
.PHONY: rule-check-cases floorplan-check ci-lane-gpl ci-floorplan-check

lane-floorplan: $(LANE_FLOW)/2_power.odb
lane-place: $(LANE_FLOW)/4_place.odb $(LANE_FLOW)/4_place.rules
lane-views: $(LANE_VIEW_FILES)
top-place: $(TOP_FLOW)/4_place.odb $(TOP_FLOW)/4_place.rules
place: lane-place top-place
lane-clock: $(LANE_FLOW)/5_clock.odb
lane-global-route: $(LANE_FLOW)/6_global_route.odb
lane-route: $(LANE_FLOW)/7_route.odb
lane-final: $(LANE_FLOW)/9_final.odb $(LANE_FLOW)/9_final.gds $(LANE_FLOW)/9_final.rules
lane-picture: $(LANE_ROUTED_PICTURE)
top-clock: $(TOP_FLOW)/5_clock.odb
pictures: $(LANE_PICTURE) $(TOP_PICTURE)

# Through global placement, with the placed DEF for the early sign-off run and
# the stitched netlist for equivalence
ci-lane-gpl: $(LANE_FLOW)/3_global_place.odb $(LANE_FLOW)/3_global_place.rules

ci-floorplan-check: $(LANE_FLOW)/3_global_place.odb
	$(call floorplan_check,match_lane,$(LANE_FLOW),3_global_place,$(LANE_MACRO_LEF))

floorplan-check: $(LANE_FLOW)/4_place.odb $(TOP_FLOW)/4_place.odb
	$(call floorplan_check,match_lane,$(LANE_FLOW),4_place,$(LANE_MACRO_LEF))
	$(call floorplan_check,match_engine,$(TOP_FLOW),4_place,$(TOP_MACRO_LEF))

# Top stages after placement
-include flow/top.mk
