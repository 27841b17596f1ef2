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

# Each macro gets a clock buffer of its own on the tap nearest to it whose
# arrival brings the macro clock macro_clock_early before the registers'
# mean, so that most of its hold requirement is met without hold buffers. A
# macro clock pin loads 25 fF, and three or four of them hung straight on a
# tree net gave 150 ps of slew and made that net's registers 100 ps late.
set macro_pins [dict create]
foreach {iterm original} $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
set macro_buffers {}
dict for {name pins} $macro_pins {
  set macro [[lindex $pins 0] getInst]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set tap [nearest_tap $taps $x $y [expr {$register_mean - $macro_clock_early - $macro_buffer_delay}]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  # Just outside the halo on the macro's pin edge; legalization finds the site
  set box [$macro getBBox]
  set outside [expr {int(($halo + 0.5) * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $outside - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $outside}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer [lindex $pins 0]
  incr index
}
legalize
estimate_parasitics -placement

# Two more passes, each with the delay from the tap to the macro pin that
# the last one measured, wire to the buffer included
set tap_arrivals [dict create]
foreach entry $taps {
  dict set tap_arrivals [[lindex $entry 3] getName] [lindex $entry 2]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {buffer pin} $macro_buffers {
    set input [$buffer findITerm A]
    set delay [expr {[arrival $pin] - [dict get $tap_arrivals [[$input getNet] getName]]}]
    lassign [$pin getAvgXY] found x y
    set tap [nearest_tap $taps $x $y [expr {$register_mean - $macro_clock_early - $delay}]]
    if {$tap ne [$input getNet]} {
      $input connect $tap
    }
  }
  estimate_parasitics -placement
}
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
