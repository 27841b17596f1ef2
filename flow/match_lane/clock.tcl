source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
load_stage 4_place
set_routing_layers -signal $signal_layers

# Macro clock pins come off the tree before it is built
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $clock_ports [clock_root $iterm]] >= 0} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "clock: [expr {[llength $macro_clocks] / 2}] macro clock pins held off the tree"

# Register tree
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Each macro hangs on the input net of the nearest leaf buffer under its own
# clock net, one level above the registers, so its clock comes about one
# buffer early and most of its hold requirement is met without buffers.
set leaves {}
foreach {name entry} [clock_nets $clock_ports] {
  lassign $entry net leaf
  if {!$leaf} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
      lappend leaves [$iterm getInst]
    }
  }
}
foreach {iterm original} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach buffer $leaves {
    set input ""
    foreach candidate [$buffer getITerms] {
      if {[$candidate isInputSignal]} {
        set input [$candidate getNet]
      }
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$input ne "" && $distance < $best_distance} {
      set best $input
      set best_distance $distance
    }
  }
  $iterm connect [expr {$best eq "" ? $original : $best}]
}

# Trunk nets on their layers
set trunks [trunk_nets $clock_ports]
route_nets_on $trunks $dfm_trunk_layers
puts "clock: [llength $trunks] trunk nets held to [join $dfm_trunk_layers -]"

# Port delays count from the mean clock arrival at the registers, which the
# constraints can only measure with the tree in, so they are read again
set clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

# Hold and setup with the tree in
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_connect
check_supplies

report_clock_skew
report_clock_latency
report_figures 5_clock
save_stage 5_clock
