source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/fences.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
load_stage 4_place
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set root_net [[$block findBTerm core_clk] getNet]

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# H-tree to the lane clock pins
# The root sits at the die centre, one buffer at each side of the column
# drives the vertical arm, and one buffer beside each lane pin drives it.
# The arms are equal because the column is centred and the lanes mirrored.
set lanes [find_macros $lane_master *]
set centre_net [clock_buffer clock_h_root $centre_x $centre_y $root_net]
foreach side {west east} {
  set side_lanes {}
  foreach lane $lanes {
    set pin [$lane findITerm core_clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {double($pin_x) / $dbu}]
    if {($side eq "west") == ($pin_x < $centre_x)} {
      lappend side_lanes [list $lane $pin $pin_x [expr {double($pin_y) / $dbu}]]
    }
  }
  if {[llength $side_lanes] == 0} {
    continue
  }
  set arm_x [expr {[lindex $side_lanes 0 2] + ($side eq "west" ? 1 : -1) * $clock_arm_offset}]
  set arm_net [clock_buffer clock_h_$side $arm_x $centre_y $centre_net]
  foreach entry $side_lanes {
    lassign $entry lane pin pin_x pin_y
    $pin disconnect
    set lane_net [clock_buffer clock_h_[string map {. _ [ _ ] _ \\ {}} [$lane getName]] $arm_x $pin_y $arm_net]
    $pin connect $lane_net
  }
}

# The top's own registers and macros hang on a tap at the centre, whose tree
# the tree builder makes; the H itself is kept as it is
set tap_net [clock_buffer clock_top_tap $centre_x [expr {$centre_y - 2}] $centre_net]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_h_* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
set_dont_touch [get_cells clock_h_*]
set fabric_net [[$block findBTerm fabric_clk] getNet]
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [list [$tap_net getName] [$fabric_net getName]]

# Trunk nets on their layers
set trunks [trunk_nets $clock_ports]
route_nets_on $trunks $dfm_trunk_layers
puts "clock: [llength $trunks] trunk nets held to [join $dfm_trunk_layers -]"

# Port delays count from the mean clock arrival at the registers, which the
# constraints can only measure with the tree in, so they are read again
set clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fill_groups
legalize
global_connect
check_supplies

report_clock_skew
report_clock_latency
report_figures 5_clock
save_stage 5_clock
