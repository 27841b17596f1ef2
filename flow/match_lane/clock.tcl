source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
load_stage_corners 4_place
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

# Port delays count from the mean clock arrival at the registers, which the
# constraints can only measure with the tree in, so they are read again
set clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of a pin at the slow corner
proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrivals at the register clock pins of the given clock nets
proc register_arrivals {nets} {
  set arrivals {}
  foreach {name entry} $nets {
    lassign $entry net leaf
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::dfm_registers} {
        lappend arrivals [arrival $iterm]
      }
    }
  }
  return $arrivals
}

# Taps are the outputs of buffers that only buffers separate from the clock
# port, each with its place and arrival
proc clock_taps {port} {
  set taps {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend taps [list $x $y [arrival $output] [$output getNet]]
      lappend queue [$output getNet]
    }
  }
  return $taps
}

# Nearest tap whose arrival lies within the window of the target, else the one
# closest in time
proc nearest_tap {taps x y target} {
  set best ""
  set best_cost 1e30
  foreach entry $taps {
    lassign $entry tap_x tap_y tap_arrival tap
    set late [expr {abs($tap_arrival - $target)}]
    set cost [expr {$late <= $::tap_window ? abs($tap_x - $x) + abs($tap_y - $y) : 1e12 + $late}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set register_mean [mean [register_arrivals [clock_nets $clock_ports]]]
set taps [clock_taps [lindex $clock_ports 0]]
puts "clock: registers' mean arrival [format %.1f $register_mean] ps, [llength $taps] taps"

# The tree builder balances gated branches coarsely, and a gate's registers
# came up to 60 ps after the mean. The pin registers of restore_data sit
# behind such a gate and took three or four hold buffers each against the
# port's minimum delay, so each gate whose registers miss the mean moves to a
# tap that much earlier or later.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $dfm_clock_gates} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  if {[$clock_pin getNet] eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set below [register_arrivals [clock_nets_from [$gated getNet]]]
  if {[llength $below] == 0} {
    continue
  }
  set excess [expr {[mean $below] - $register_mean}]
  if {abs($excess) <= $gate_tolerance} {
    continue
  }
  lassign [$inst getLocation] x y
  set tap [nearest_tap $taps $x $y [expr {[arrival $clock_pin] - $excess}]]
  if {$tap ne "" && $tap ne [$clock_pin getNet]} {
    $clock_pin connect $tap
    incr moved
  }
}
estimate_parasitics -placement
set register_mean [mean [register_arrivals [clock_nets $clock_ports]]]
puts "clock: $moved clock gates moved to other taps, registers' mean arrival now [format %.1f $register_mean] ps"

# Macro tree
# The macros' clock pins load about 25 fF each and lie all round the lane, so
# one buffer each on the nearest tap left them spread over 83 ps (12 to 94 ps
# before the registers' mean). They get a tree of their own instead, under a
# root at their centroid. The root hangs on the tap that comes closest to the
# arrival it needs, and delay buffers ahead of it make up the rest.
set dbu [$block getDbUnitsPerMicron]
set macro_net [odb::dbNet_create $block clknet_macro]
$macro_net setSigType CLOCK
set sum_x 0.0
set sum_y 0.0
foreach {iterm original} $macro_clocks {
  $iterm connect $macro_net
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set pin_count [expr {[llength $macro_clocks] / 2}]
set root_x [expr {round($sum_x / $pin_count)}]
set root_y [expr {round($sum_y / $pin_count)}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_macro_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm Y] connect $macro_net
[$root findITerm A] connect [lindex [lindex $taps 0] 3]

build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [list clknet_macro]
legalize
estimate_parasitics -placement

# Tap for the root: the latest that still leaves the tree's own delay and
# the wire to the root, counted at 0.4 ps a micron, before the target. The
# clock pin's own net counts as a tap at 0 ps.
set port_box [[lindex [[$block findBTerm [lindex $clock_ports 0]] getBPins] 0] getBBox]
lappend taps [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}] \
  0.0 [[$block findBTerm [lindex $clock_ports 0]] getNet]]
lassign [clock_means] register_mean macro_mean
set tree_delay [expr {$macro_mean - [arrival [$root findITerm A]]}]
set needed [expr {$register_mean - $macro_clock_early - $tree_delay}]
set best ""
set best_cost 1e30
foreach entry $taps {
  lassign $entry tap_x tap_y tap_arrival tap
  set wire [expr {0.4 * (abs($tap_x - $root_x) + abs($tap_y - $root_y)) / $dbu}]
  set slack [expr {$needed - $tap_arrival - $wire}]
  if {$slack >= 0 && $slack < $best_cost} {
    set best $tap
    set best_cost $slack
  }
}
if {$best eq ""} {
  error "clock: no tap is early enough for the macro tree ([format %.1f $needed] ps needed)"
}
[$root findITerm A] disconnect
[$root findITerm A] connect $best
puts [format "clock: macro tree of %d pins, %.1f ps deep, on %s" $pin_count $tree_delay [$best getName]]
estimate_parasitics -placement
tune_macro_clock {estimate_parasitics -placement}
legalize
estimate_parasitics -placement
foreach {iterm original} $macro_clocks {
  puts "clock: [$iterm getName] [format %.1f [expr {$register_mean - [arrival $iterm]}]] ps before the registers' mean"
}
report_clock_skew -digits 1 -corner slow

# Setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $setup_margin

# The kit's delay cells are barred with the other weak cells, but hold repair
# may use them: every input pin register and most scan inputs need 30 to 40 ps
# at the fast corner, which took three or four plain buffers each.
set cells_before_hold [count_cells *]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
set hold_buffers [expr {[count_cells *] - $cells_before_hold}]
puts "figure hold_buffers $hold_buffers"
legalize
global_connect
check_supplies

# Trunk nets on their layers, after the repairs that may add clock buffers
set trunks [trunk_nets $clock_ports]
route_nets_on $trunks $dfm_trunk_layers
puts "clock: [llength $trunks] trunk nets held to [join $dfm_trunk_layers -]"

foreach corner {slow fast} {
  report_clock_skew -digits 1 -corner $corner
  report_clock_latency -digits 1 -corner $corner
}
report_figures 5_clock
save_stage 5_clock
