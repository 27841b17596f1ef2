source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set clock_tree_built 1
source $::env(SCRIPTS_DIR)/port_budgets.tcl
port_budgets::hold
load_stage_corners 6_eco
set_propagated_clock [all_clocks]

# Filler cells only: decap cells put in after routing can break spacing to
# the wires
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
write_verilog $build_dir/6_final.v
save_stage 6_final

# Extraction drops the router's patches, so it comes after the database is
# written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
port_budgets::apply {}
report_clock_balance 6_final
report_figures 6_final ""
