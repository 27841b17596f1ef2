# Clock arrival at every register and macro clock pin of the engine, from the clock ports through the lanes

source $::env(SCRIPTS_DIR)/flat_design.tcl
set report $::env(REPORT)
set skew_limit_ps $::env(SKEW_LIMIT_PS)
set latency_limit_ps $::env(LATENCY_LIMIT_PS)

if {!$clock_tree_built} {
  puts "clock skew: the netlists hold no clock tree, so there is nothing to measure"
  exit 1
}

# Skew and insertion delay are those of the tree itself, so the timing derates come off.
unset_timing_derate

# Level of a pin: the lane instance it lies in, or the top
set lane_names [lmap lane $lanes { get_full_name $lane }]
proc level_of {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $::lane_names ? $first : "top"}]
}

# Sinks of each clock
# A clock gate passes the clock on and is no sink. Every register of the engine takes the rising edge, and any
# other is counted apart, so that it cannot pass unmeasured.
set macros [get_cells -hierarchical -filter "is_memory || is_macro" *]

proc clock_sinks {clock} {
  set rising [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set rising [get_full_name $pin] 1
  }
  set sinks {}
  set other 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate] || [get_property $inst is_memory] || [get_property $inst is_macro]} {
      continue
    }
    if {[dict exists $rising [get_full_name $pin]]} {
      lappend sinks [list $pin register]
    } else {
      incr other
    }
  }
  foreach inst $::macros {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] && [get_name $clock] in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend sinks [list $pin macro]
      }
    }
  }
  return [list $sinks $other]
}

# Arrival of the rising edge at every sink, by clock and level
proc picoseconds {value} {
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

set out [open $report w]
puts $out "Clock arrival from the clock ports, $::env(MODE) $corner, without derates\n"
puts $out [format "%-11s %-8s %-9s %7s %9s %9s %9s" clock level sinks count earliest latest mean]
set failed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [clock_sinks $clock] sinks other
  if {[llength $sinks] == 0} {
    lappend failed "$name reaches no register"
    continue
  }
  set groups [dict create]
  set earliest {1e30 ""}
  set latest {-1e30 ""}
  set register_range {1e30 -1e30}
  foreach entry $sinks {
    lassign $entry pin kind
    set latency [picoseconds [get_property $pin arrival_max_rise]]
    dict lappend groups [list [level_of $pin] $kind] $latency
    if {$latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
    if {$kind eq "register"} {
      set register_range [list [expr {min([lindex $register_range 0], $latency)}] [expr {max([lindex $register_range 1], $latency)}]]
    }
  }
  foreach key [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $key]
    puts $out [format "%-11s %-8s %-9s %7d %9.1f %9.1f %9.1f" $name {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }

  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set register_skew [expr {[lindex $register_range 1] - [lindex $register_range 0]}]
  set insertion [lindex $latest 0]
  puts $out "\n$name: earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
  puts $out "$name: latest [format %.1f [lindex $latest 0]] ps at [lindex $latest 1]"
  puts $out "$name: skew [format %.1f $skew] ps over every sink, [format %.1f $register_skew] ps over registers alone\n"
  foreach {key value} [list ${name}_skew_ps $skew ${name}_register_skew_ps $register_skew ${name}_insertion_ps $insertion] {
    puts "figure $key [format %.1f $value]"
  }
  if {$other > 0} {
    lappend failed "$name clocks $other registers on another edge, which are not measured"
  }
  if {$skew > $skew_limit_ps} {
    lappend failed "$name skew [format %.1f $skew] ps is over $skew_limit_ps"
  }
  if {$insertion > $latency_limit_ps} {
    lappend failed "$name insertion delay [format %.1f $insertion] ps is over $latency_limit_ps"
  }
}

# Hold buffers of each level
# The timing repair names every buffer that it adds for hold holdN.
set hold_pattern {^hold[0-9]+$}
proc hold_buffers {prefix} {
  set count 0
  foreach inst [get_cells -quiet ${prefix}hold*] {
    incr count [regexp $::hold_pattern [lindex [split [get_full_name $inst] /] end]]
  }
  return $count
}
set top_hold [hold_buffers ""]
set lane_hold [hold_buffers "[lindex $lane_names 0]/"]
puts $out [format "hold buffers: %d at the top, %d in each lane" $top_hold $lane_hold]
puts "figure top_hold_buffers $top_hold"
puts "figure lane_hold_buffers $lane_hold"
close $out

if {[llength $failed] > 0} {
  puts "clock skew: [join $failed {; }], see $report"
  exit 1
}
puts "clock skew: within $skew_limit_ps ps of skew and $latency_limit_ps ps of insertion delay"
