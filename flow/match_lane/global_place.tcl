source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
load_stage 2_power
set_routing_layers -signal $signal_layers

# First placement, for the chain order
set_padding
global_placement -timing_driven -routability_driven -density $place_density

# Chains by location, then placement again with the scan wires in
stitch_scan_chains $scan_domains $build_dir/scan_chains.txt
global_placement -incremental -timing_driven -routability_driven -density $place_density
legalize
global_connect
check_supplies

require_clean_setup 3_global_place

report_figures 3_global_place
write_verilog $build_dir/3_global_place.v
save_stage 3_global_place
