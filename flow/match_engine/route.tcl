source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set clock_tree_built 1
load_stage_corners 6_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
route_nets_on [trunk_nets $clock_ports] $dfm_trunk_layers

# Vias stay inside their pins up to M5 where they can, so that fewer pads of
# the stacks from a clock buffer up to its trunk stand beyond its outline
proc route_top {} {
  detailed_route -output_drc $::build_dir/6_route.drc.rpt -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
}
route_top

# Setup, hold and slews on the extracted wires, each round routed again. The
# fences open first, so that a repair buffer can stand beside the net that it
# serves while the modules' own cells stay inside.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}
set_padding
unset_dont_use $hold_cells
repair_routed $setup_margin $hold_margin
set_dont_use $dont_use_cells
route_top
global_connect
check_supplies
save_stage 6_route
