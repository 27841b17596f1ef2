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

# Setup repair at the slow corner, on the logic as synthesis built it
# Synthesis shaped in_ready's compare for the clock, and the gates that it
# shares with the acceptance logic were rebuilt by the repair into a slower
# form (-27.1 ps at this stage, against -10.4 ps before the repair). The
# setting holds for the later stages too.
keep_synthesis_logic
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
fill_groups
legalize

# Legalizing moved the repaired cells of a few store paths, which then missed
# by up to 28.5 ps: the failing paths alone are repaired again
estimate_parasitics -placement
repair_setup_few_cells $setup_margin
fill_groups
legalize
global_connect
check_supplies

report_figures 4_place
write_verilog $build_dir/4_place.v
save_stage 4_place
