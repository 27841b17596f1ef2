source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
set clock_tree_built 1
load_stage_corners 6_global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers
set trunks [trunk_nets $clock_ports]
route_nets_on $trunks $dfm_trunk_layers
read_guides $build_dir/6_global_route.guide

# A second call goes on from the first one's wires and clears most of what
# the first one left where it stopped
foreach call {1 2} {
  detailed_route -output_drc $build_dir/7_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
}

# Setup and hold on the extracted wires, then a last route of what the
# repairs touched
set_padding
unset_dont_use $hold_cells
repair_routed $route_setup_margin $hold_margin
set_dont_use $dont_use_cells
detailed_route -output_drc $build_dir/7_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# A marker that three calls leave stays where they left it, such as one M4
# wire between two pins of a head bank, so the wires of the signal nets at
# the markers are taken out and routed once more.
for {set round 1} {$round <= $marker_rounds} {incr round} {
  set report [open $build_dir/7_route.drc.rpt]
  set nets [dict create]
  foreach name [regexp -all -inline {net:[^ \n]+} [read $report]] {
    set name [string range $name 4 end]
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  close $report
  if {[dict size $nets] == 0} {
    break
  }
  puts "route: wires of [dict size $nets] nets at markers routed again"
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/7_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
}

# The pin strip blockages of the global route stage come out
set cover [[ord::get_db_tech] findLayer $macro_pin_cover]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $cover} {
    odb::dbObstruction_destroy $obstruction
  }
}
global_connect
check_supplies
save_stage 7_route

# Timing on the extracted wires, after the database is saved
extract_routed
foreach corner {slow fast} {
  report_clock_skew -digits 1 -corner $corner
}
report_figures 7_route ""
macro_clock_error
