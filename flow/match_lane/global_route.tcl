source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
set clock_tree_built 1
load_stage_corners 5_clock
set_propagated_clock [all_clocks]

# Signals stop at M5 and leave M6 to the top, and trunks keep to their layers
set_routing_layers -signal $signal_layers
set trunks [trunk_nets $clock_ports]
route_nets_on $trunks $dfm_trunk_layers
puts "global route: [llength $trunks] trunk nets held to [join $dfm_trunk_layers -]"

# Some macro pins overlap the rows of the macro's own M4 supply bars, which
# end 0.024 um behind them. Reached from M5, such a pin takes a via whose M4
# enclosure breaks the spacing to the bar, and three calls of the router left
# ten markers there. An M5 blockage over each pin strip has the router come in
# on M4 from the side. The route stage takes the blockages out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($macro_pin_strip * $dbu)}]
set above [[ord::get_db_tech] findLayer $macro_pin_cover]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create $block $above [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $above [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
}

global_route -congestion_report_file $build_dir/6_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures 6_global_route.before ""

# Macro clock on the routed estimate
# Routed, the registers' leaves grow slower than the macro tree, and the
# macros came out 24 ps earlier against the registers than placement showed.
# The delay ahead of the macro root is set again here, one buffer a round.
proc reroute_macro_delay {change} {
  global_route -start_incremental
  eval $change
  legalize
  route_nets_on [trunk_nets $::clock_ports] $::dfm_trunk_layers
  global_route -end_incremental -congestion_report_file $::build_dir/6_global_route.congestion.rpt
  estimate_parasitics -global_routing
}

set error [macro_clock_error]
for {set round 0} {$round < 6 && abs($error) > $macro_clock_tolerance} {incr round} {
  if {$error > 0} {
    set master [lindex $macro_delay_buffers [expr {$error > 30 ? 1 : 0}]]
    reroute_macro_delay [list add_macro_delay $master]
    set next [macro_clock_error]
    if {abs($next) >= abs($error)} {
      reroute_macro_delay remove_macro_delay
      break
    }
  } else {
    set ::removed 0
    reroute_macro_delay {set ::removed [remove_macro_delay]}
    if {!$::removed} {
      break
    }
    set next [macro_clock_error]
    if {abs($next) >= abs($error)} {
      reroute_macro_delay [list add_macro_delay [lindex $macro_delay_buffers 0]]
      break
    }
  }
  set error $next
}
macro_clock_error

# Repairs on the routed wires, setup at the slow corner and hold at the fast
# one. The wires that a round moves are priced again by the next, and hold
# takes only the ends that miss, because padding those that meet it added
# 1,154 buffers and the detours they caused cost 70 ps of setup.
set cells_before_hold 0
set hold_buffers 0
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_with_scan -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  repair_timing -setup -setup_margin $route_setup_margin
  set cells_before_hold [count_cells *]
  unset_dont_use $hold_cells
  repair_hold_misses $hold_margin
  set_dont_use $dont_use_cells
  incr hold_buffers [expr {[count_cells *] - $cells_before_hold}]
  legalize
  global_route -end_incremental -congestion_report_file $build_dir/6_global_route.congestion.rpt
}
puts "figure hold_buffers $hold_buffers"
global_connect
check_supplies

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_skew -digits 1 -corner $corner
}
report_figures 6_global_route ""
write_guides $build_dir/6_global_route.guide
save_stage 6_global_route
