source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl

# One corner per session; with several loaded, every view takes the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views
read_corner $corner
read_db $build_dir/9_final.odb
set clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
extract_routed

write_timing_model -library_name match_lane_$corner -cell_name match_lane $views/match_lane_$corner.lib

# Mean clock arrival of the registers and the macros from the clock pin, for
# the top to balance its own registers against
lassign [clock_means] registers macros low high
set out [open $views/match_lane_$corner.clock w]
puts $out [format "register_mean_ps %.1f" $registers]
puts $out [format "macro_mean_ps %.1f" $macros]
puts $out [format "macro_range_ps %.1f %.1f" $low $high]
close $out

# The abstract blocks M1 to M5 where the lane uses them and leaves M6 and up
# to the top
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/match_lane.lef
}
