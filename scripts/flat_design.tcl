# The engine flat: the top's netlist with every lane bound to the lane's own netlist, in one mode and one corner

set corner $::env(CORNER)

# Liberty of the corner
# The store macros come from the top's views and the rest from the lane's, and the lane's own timing views are
# left out so that each lane instance links to its netlist.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set store_views [lsearch -all -inline -not -glob [macro_views $corner] $::env(LANE_VIEWS)/*]
set top_design $design
set top_lane_master $lane_master
set top_clock_ports $clock_ports
set top_store_master $store_master
set top_store_pattern $store_pattern
source $::env(FLOW_DIR)/match_lane/setup.tcl
set lane_macro_masters $macro_masters
foreach file [concat [liberty_files $corner] $store_views] {
  read_liberty $file
}

# Netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier match_engine

set lanes [get_cells -filter "ref_name == $top_lane_master" *]
if {[llength $lanes] == 0} {
  error "no instance of $top_lane_master at the top"
}
puts "flat: [llength $lanes] lanes, [llength [get_cells -hierarchical *]] instances"

# A level with its clock tree drives no register clock pin straight from a clock port
set direct 0
foreach port [get_ports $top_clock_ports] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
}
set clock_tree_built [expr {$direct == 0}]
puts "flat: clock tree [expr {$clock_tree_built ? {built} : {not built, clocks ideal}}]"

# Parasitics, the lane's once for each instance
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Constraints of the mode
# The top's constraints derate only its own typical-only macros, so the lane's get the lane's 10% here. The
# port loads that the constraints set are timed only once the top's parasitics are read again.
source $::env(SCRIPTS_DIR)/port_budgets.tcl
port_budgets::hold
read_sdc $::env(MODE_SDC)
set lane_typical_only [get_lib_cells [lmap master $lane_macro_masters { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $lane_typical_only
set_timing_derate -late 1.10 -cell_delay $lane_typical_only
set_timing_derate -early 1.10 -cell_check $lane_typical_only
set_timing_derate -late 1.10 -cell_check $lane_typical_only
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(TOP_SPEF)

# Port budgets
# The ports are the top's, so their budgets count from the top's own registers, as at the top's sign-off. The
# constraints alone would pick the reference among every register of the engine, which gave a lane register.
set lane_names [lmap lane $lanes { get_full_name $lane }]
set budgets_held [port_budgets::apply $lane_names]
if {$clock_tree_built && $budgets_held == 0} {
  error "flat: the constraints gave no port budget against a reference register"
}
