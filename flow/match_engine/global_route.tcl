source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/fences.tcl
set clock_tree_built 1

# Port budgets as sign-off reads them (see the ECO stage)
source $::env(SCRIPTS_DIR)/port_budgets.tcl
port_budgets::hold
load_stage_corners 5_clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
route_nets_on [trunk_nets $clock_ports] $dfm_trunk_layers

global_route -congestion_iterations 200 -congestion_report_file $build_dir/6_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
port_budgets::apply {}
report_figures 6_global_route_first ""

# Repair on the routed wire, then route what moved
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
fill_groups
legalize
global_route -end_incremental -congestion_report_file $build_dir/6_global_route.congestion.rpt
global_connect
check_supplies

estimate_parasitics -global_routing
report_clock_balance 6_global_route
report_figures 6_global_route ""
save_stage 6_global_route
