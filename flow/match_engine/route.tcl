source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set clock_tree_built 1
load_stage_corners 6_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
route_nets_on [trunk_nets $clock_ports] $dfm_trunk_layers

# Vias stay inside their pins up to M5 where they can, so that fewer pads of
# the stacks from a clock buffer up to its trunk stand beyond its outline
detailed_route -output_drc $build_dir/6_route.drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
save_stage 6_route
