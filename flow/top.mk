# Top after placement: routing, fill, GDS, rule check and picture

$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_global_route,global_route,$(TOP_FLOW)/5_clock.odb $(TOP_FENCES),$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_route,route,$(TOP_FLOW)/6_global_route.odb,$(TOP_SDC),$(TOP_NETLIST)))
$(eval $(call flow_stage,match_engine,$(TOP_FLOW),6_final,final,$(TOP_FLOW)/6_route.odb,$(TOP_SDC),$(TOP_NETLIST)))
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
