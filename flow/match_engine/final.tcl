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
# written. The extracted wires go straight to the timer: a plain extraction
# reaches the timer only through a SPEF, and without one these figures had
# timed the pins' loads alone (setup -1.2 ps and hold -45.5 ps on a layout
# that sign-off read at -11.0 ps and +12.4 ps).
source $::env(FLOW_DIR)/extraction.tcl
extract_for_timing $build_dir/6_final.spef
port_budgets::apply {}
report_clock_balance 6_final
report_figures 6_final ""
