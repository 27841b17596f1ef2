# Clock arrival at every register and macro clock pin of the engine, from the clock ports through the lanes

source $::env(SCRIPTS_DIR)/flat_design.tcl
set report $::env(REPORT)
set skew_limit_ps $::env(SKEW_LIMIT_PS)
set latency_limit_ps $::env(LATENCY_LIMIT_PS)
set macro_tolerance_ps $::env(MACRO_TOLERANCE_PS)
set offsets [dict create lane $::env(LANE_MACRO_OFFSET_PS) store $::env(STORE_MACRO_OFFSET_PS)]

if {!$clock_tree_built} {
  puts "clock skew: the netlists hold no clock tree, so there is nothing to measure"
  exit 1
}

# Skew and insertion delay are those of the tree itself, so the timing derates come off.
unset_timing_derate

# Level instance of a pin or instance: the lane instance it lies in, or the top
set lane_names [lmap lane $lanes { get_full_name $lane }]
proc level_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::lane_names ? $first : "top"}]
}

# Macro groups
# The lane's head banks and window macros take their clock early by the lane offset, and the store macros by
# the store offset. A macro in neither group fails the check.
proc macro_group {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set level [level_of $name]
  if {$level ne "top" && $master in $::lane_macro_masters} {
    return lane
  }
  if {$level eq "top" && [string match $::top_store_master $master] && [string match $::top_store_pattern $name]} {
    return store
  }
  return ""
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
      lappend sinks [list $pin register ""]
    } else {
      incr other
    }
  }
  foreach inst $::macros {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] && [get_name $clock] in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend sinks [list $pin macro [macro_group $inst]]
      }
    }
  }
  return [list $sinks $other]
}

proc picoseconds {value} {
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival of the rising edge at every sink, by clock and level instance
set out [open $report w]
puts $out "Clock arrival from the clock ports, $::env(MODE) $corner, without derates"
puts $out [format "Macro offsets: lane %s ps, store %s ps, each macro within %s ps of its level's register mean less its offset\n" \
  [dict get $offsets lane] [dict get $offsets store] $macro_tolerance_ps]
set failed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [clock_sinks $clock] sinks other
  if {[llength $sinks] == 0} {
    lappend failed "$name reaches no register"
    continue
  }

  set arrivals {}
  set groups [dict create]
  set register_means [dict create]
  foreach entry $sinks {
    lassign $entry pin kind group
    set latency [picoseconds [get_property $pin arrival_max_rise]]
    set level [level_of [get_full_name $pin]]
    lappend arrivals [list $latency [get_full_name $pin] $kind $level $group]
    dict lappend groups [list $level $kind] $latency
    if {$kind eq "register"} {
      dict lappend register_means $level $latency
    }
  }
  dict for {level values} $register_means {
    dict set register_means $level [mean $values]
  }

  puts $out [format "%-11s %-8s %-9s %7s %9s %9s %9s" clock level sinks count earliest latest mean]
  foreach key [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $key]
    puts $out [format "%-11s %-8s %-9s %7d %9.1f %9.1f %9.1f" $name {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }

  # Each macro against its level's register mean less its group's offset
  set placed {}
  set macro_rows [dict create]
  set macro_misses 0
  set worst_macro {0 ""}
  foreach entry $arrivals {
    lassign $entry latency pin kind level group
    if {$kind eq "register"} {
      lappend placed [list $latency $pin]
      continue
    }
    if {$group eq ""} {
      lappend failed "$pin is a macro clock pin in no macro group"
      continue
    }
    if {![dict exists $register_means $level]} {
      lappend failed "$pin has no register of $name in its level $level to count from"
      continue
    }
    set offset [dict get $offsets $group]
    set target [expr {[dict get $register_means $level] - $offset}]
    set off [expr {$latency - $target}]
    dict lappend macro_rows [list $level $group] [list $off $target]
    if {abs($off) > $macro_tolerance_ps} {
      incr macro_misses
    }
    if {abs($off) > abs([lindex $worst_macro 0])} {
      set worst_macro [list $off $pin]
    }
    lappend placed [list [expr {$latency + $offset}] $pin]
  }
  if {[dict size $macro_rows] > 0} {
    puts $out [format "\n%-11s %-8s %-6s %7s %9s %9s %9s %7s" clock level group pins target "least off" "most off" missed]
    foreach key [lsort -dictionary [dict keys $macro_rows]] {
      set rows [dict get $macro_rows $key]
      set offs [lmap row $rows { lindex $row 0 }]
      set missed [llength [lmap row $rows { if {abs([lindex $row 0]) > $macro_tolerance_ps} { set row } else continue }]]
      puts $out [format "%-11s %-8s %-6s %7d %9.1f %9.1f %9.1f %7d" $name {*}$key [llength $rows] \
        [lindex $rows 0 1] [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs] $missed]
    }
    puts $out "$name: worst macro [format %.1f [lindex $worst_macro 0]] ps from its target at [lindex $worst_macro 1]"
  }

  # Skew with macros at their arrival plus offset, over registers alone, insertion and the raw spread
  set raw [lsort -real -index 0 $arrivals]
  set counted [lsort -real -index 0 $placed]
  set registers [lsort -real -index 0 [lmap entry $arrivals { if {[lindex $entry 2] eq "register"} { set entry } else continue }]]
  set skew [expr {[lindex $counted end 0] - [lindex $counted 0 0]}]
  set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
  set insertion [lindex $raw end 0]
  set spread [expr {$insertion - [lindex $raw 0 0]}]

  puts $out ""
  puts $out [format "%s: skew %.1f ps over every sink with macros counted at arrival plus offset (%s at %.1f, %s at %.1f)" \
    $name $skew [lindex $counted 0 1] [lindex $counted 0 0] [lindex $counted end 1] [lindex $counted end 0]]
  puts $out [format "%s: skew %.1f ps over registers alone" $name $register_skew]
  puts $out [format "%s: insertion %.1f ps at %s" $name $insertion [lindex $raw end 1]]
  puts $out [format "%s: raw spread %.1f ps over every sink, macros as they are (earliest %s at %.1f), not judged\n" \
    $name $spread [lindex $raw 0 1] [lindex $raw 0 0]]
  foreach {key value} [list ${name}_skew_ps $skew ${name}_register_skew_ps $register_skew \
      ${name}_insertion_ps $insertion ${name}_raw_spread_ps $spread ${name}_worst_macro_ps [lindex $worst_macro 0]] {
    puts "figure $key [format %.1f $value]"
  }
  puts "figure ${name}_macros_missed $macro_misses"

  if {$other > 0} {
    lappend failed "$name clocks $other registers on another edge, which are not measured"
  }
  if {$macro_misses > 0} {
    lappend failed "$name has $macro_misses macro clock pins more than $macro_tolerance_ps ps from their target"
  }
  if {$skew > $skew_limit_ps} {
    lappend failed "$name skew [format %.1f $skew] ps is over $skew_limit_ps"
  }
  if {$register_skew > $skew_limit_ps} {
    lappend failed "$name register skew [format %.1f $register_skew] ps is over $skew_limit_ps"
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
  puts "clock skew, $corner: [join $failed {; }], see $report"
  exit 1
}
puts "clock skew, $corner: macros within $macro_tolerance_ps ps of their targets, within $skew_limit_ps ps of skew and\
  $latency_limit_ps ps of insertion delay"
