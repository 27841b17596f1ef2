# Top after placement: routing, an ECO stage for the last slews, fill, GDS, rule check and picture

$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_global_route,global_route,$(TOP_FLOW)/5_clock.odb $(TOP_FENCES) scripts/port_budgets.tcl,$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_route,route,$(TOP_FLOW)/6_global_route.odb scripts/port_budgets.tcl,$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_eco,eco,$(TOP_FLOW)/6_route.odb tools/pnr_eco.tcl scripts/rule_check.py scripts/port_budgets.tcl flow/extraction.tcl,$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_final,final,$(TOP_FLOW)/6_eco.odb scripts/port_budgets.tcl flow/extraction.tcl,$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_rule_check,match_engine,$(TOP_FLOW),6_final,$(TOP_MACRO_LEF)))

# GDS, with the routed lane's own merged in
# The store macros have no layout in the kit, so their cells stay empty.
TOP_GDS := $(TOP_FLOW)/6_final.gds
LANE_GDS ?= $(LANE_FLOW)/9_final.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TOP_GDS): $(TOP_FLOW)/6_final.odb $(LANE_GDS) flow/match_engine/gds.py
	klayout -zz -r flow/match_engine/gds.py -rd DEF=$(TOP_FLOW)/6_final.def \
		-rd LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEF)" -rd GDS="$(CELL_GDS)" -rd BLOCKS="$(LANE_GDS)" \
		-rd ALLOW_EMPTY="fake.*" -rd LAYER_MAP=$(LAYER_MAP) -rd OUT=$@ > $(TOP_FLOW)/6_final.gds.log 2>&1 \
		|| { tail -n 20 $(TOP_FLOW)/6_final.gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(TOP_FLOW)/6_final.gds.log

# Picture of the routed top
TOP_ROUTED_PICTURE := $(TOP_FLOW)/match_engine_routed.png
$(eval $(call flow_picture,$(TOP_FLOW),6_final,$(TOP_MACRO_LEF),$(TOP_ROUTED_PICTURE)))

runs/match_engine_routed.png: $(TOP_ROUTED_PICTURE)
	cp $< $@

.PHONY: top-global-route top-route top-gds top-rule-check top-picture top-slack
top-global-route: $(TOP_FLOW)/6_global_route.odb
top-route: $(TOP_FLOW)/6_final.odb $(TOP_FLOW)/6_final.rules
top-gds: $(TOP_GDS)
top-rule-check: $(TOP_FLOW)/6_final.rules
top-picture: runs/match_engine_routed.png

# Slack and electrical checks of the routed top, between layouts
top-slack: $(TOP_FLOW)/6_final.odb
	signoff run -j $(TOOL_THREADS) signoff/match_engine.toml --only slack,electrical \
		--out $(BUILD)/match_engine/signoff_slack

# Views of the top, each corner in a session of its own: timing view,
# parasitics and clock arrival, and from the slow session the abstract and the
# netlist
TOP_VIEWS := $(TOP_FLOW)/views
TOP_VIEW_CORNERS := slow fast typical
TOP_VIEW_FILES := $(TOP_VIEWS)/match_engine.raw.lef $(TOP_VIEWS)/reserved_tracks.txt $(TOP_VIEWS)/match_engine.v \
	$(foreach corner,$(TOP_VIEW_CORNERS),$(addprefix $(TOP_VIEWS)/,match_engine_$(corner).raw.lib \
	match_engine_$(corner).spef clock_$(corner).txt))

$(TOP_VIEWS)/inputs.sha256: FORCE $(TOP_FLOW)/6_final.odb
	$(call content_stamp,$(TOP_FLOW)/6_final.odb flow/match_engine/setup.tcl flow/match_engine/views.tcl flow/extraction.tcl \
		$(FLOW_COMMON) constraints/match_engine.views.sdc constraints/match_engine.func.sdc,$(PNR_VERSION))

top_view_env = $(call flow_env,match_engine,$(TOP_FLOW),constraints/match_engine.views.sdc,$(TOP_NETLIST)) \
	TOP_VIEWS=$(abspath $(TOP_VIEWS)) VIEW_CORNER=$(1)

$(TOP_VIEWS)/match_engine.raw.lef: $(TOP_VIEWS)/inputs.sha256 $(TOP_FLOW)/6_final.odb
	$(call pnr_stage,$(call top_view_env,slow),flow/match_engine/views.tcl,$(TOP_VIEWS)/slow.log)
	$(call pnr_stage,$(call top_view_env,fast),flow/match_engine/views.tcl,$(TOP_VIEWS)/fast.log)
	$(call pnr_stage,$(call top_view_env,typical),flow/match_engine/views.tcl,$(TOP_VIEWS)/typical.log)

$(filter-out %.raw.lef,$(TOP_VIEW_FILES)): $(TOP_VIEWS)/match_engine.raw.lef

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

-include flow/handoff.mk

# Static drop estimate of the top's grid on the power stage, with each lane at
# the power of its own sign-off run and each store macro at the specification's
GRID_LANE_MW ?= 91.2
GRID_STORE_MW ?= 7.0
.PHONY: grid-drop
grid-drop: $(TOP_FLOW)/2_power.odb $(LANE_VIEW_FILES)
	@mkdir -p $(TOP_FLOW)/grid_drop
	PLATFORM_DIR=$(PLATFORM_DIR) GRID_DEF=$(TOP_FLOW)/2_power.def LANE_LEF=$(LANE_FLOW)/views/match_lane.lef \
		LANE_LIB=$(LANE_FLOW)/views/match_lane_typical.lib LANE_MW=$(GRID_LANE_MW) STORE_MW=$(GRID_STORE_MW) \
		GRID_OUT=$(TOP_FLOW)/grid_drop openroad -no_splash -exit scripts/grid_drop.tcl > $(TOP_FLOW)/grid_drop/log 2>&1 \
		|| { tail -n 20 $(TOP_FLOW)/grid_drop/log; exit 1; }
	@grep "^grid_drop:" $(TOP_FLOW)/grid_drop/log
