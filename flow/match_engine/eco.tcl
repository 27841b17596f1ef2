source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set clock_tree_built 1
load_stage_corners 6_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
route_nets_on [trunk_nets $clock_ports] $dfm_trunk_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Slews and loads on the routed wires
# The routed repair undoes a round whose routing leaves a marker, and so kept
# a few long nets of the store column over the slew limit, such as weak gates
# that setup repair put at one end of a 140 um wire. Here every cell is locked
# first, so that only new and resized cells move, and only their nets are
# routed again. The scan enable trees are repaired too.
set block [ord::get_db_block]
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
source [file join [file dirname $::env(PNR_HOOKS)] pnr_eco.tcl]
repair_limits_only
repair_design_with_scan -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin \
  -max_wire_length $eco_wire_length

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
legalize

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires of [dict size $nets] nets routed again"
global_route -end_incremental
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status
  }
}

detailed_route -output_drc $build_dir/6_eco.drc.rpt -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
global_connect
check_supplies
save_stage 6_eco
