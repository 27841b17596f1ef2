source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set clock_tree_built 1

# Port budgets as sign-off reads them (see the ECO stage)
source $::env(SCRIPTS_DIR)/port_budgets.tcl
port_budgets::hold
load_stage_corners 6_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
route_nets_on [trunk_nets $clock_ports] $dfm_trunk_layers

# Vias stay inside their pins up to M5 where they can, so that fewer pads of
# the stacks from a clock buffer up to its trunk stand beyond its outline. The
# trunk nets go first and give way last, so that their stacks find the tracks
# over their pins free.
proc route_top {} {
  route_nets_first [trunk_nets $::clock_ports] -output_drc $::build_dir/6_route.drc.rpt -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
}
route_top
extract_routed
port_budgets::apply {}

# Setup, hold and slews on the extracted wires, each round routed again. The
# fences open first, so that a repair buffer can stand beside the net that it
# serves while the modules' own cells stay inside.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}
set_padding

# The scan enable trees were repaired for slew at the clock stage. In an
# earlier run this repair sized one of their buffers down to a delay cell,
# unseen by the functional constraints that hold scan_en constant, and nine
# scan flops then missed the slew limit, so the trees stay as they are.
set scan_tree [dict create]
set queue [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst] || [dict exists $scan_tree [$inst getName]]} {
      continue
    }
    dict set scan_tree [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "route: [dict size $scan_tree] buffers of the scan enable trees kept"
set_dont_touch [get_cells [dict keys $scan_tree]]

unset_dont_use $hold_cells
repair_routed_closing $setup_margin $hold_margin $routed_slew_margin
set_dont_use $dont_use_cells
unset_dont_touch [get_cells [dict keys $scan_tree]]
route_top
global_connect
check_supplies
save_stage 6_route
