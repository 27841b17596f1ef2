source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/fences.tcl
load_stage 3_global_place
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# A buffer at every port, then electrical repair and legal places
buffer_ports
repair_design
fill_groups
legalize

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
fill_groups
legalize
global_connect
check_supplies

report_figures 4_place
write_verilog $build_dir/4_place.v
save_stage 4_place
