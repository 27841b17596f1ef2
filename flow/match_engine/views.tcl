source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl

# One corner per session; with several loaded, every view takes the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views
read_corner $corner
read_db $build_dir/6_final.odb
set clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
extract_routed

write_timing_model -library_name match_engine_$corner -cell_name match_engine $views/match_engine_$corner.lib

if {$corner eq "slow"} {
  write_spef $views/match_engine.spef
  write_abstract_lef -bloat_occupied_layers $views/match_engine.lef
}
