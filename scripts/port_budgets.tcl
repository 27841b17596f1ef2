# Port budgets counted from the mean clock arrival at the registers of the level that owns the port

# The constraints give each budget against the register nearest the mean arrival (-reference_pin). The layout
# tool times such a delay with that pin's late arrival at one end of a path and its early arrival at the other,
# with no pessimism removed, where sign-off's timer takes the arrival of the check's own side at both ends. On
# in_tag to in_ready that cost 62 ps at the slow corner. So these delays are held back while the constraints
# are read, and set afterwards as plain delays that carry the reference's own arrival: late for -max, early for
# -min, added to an input's delay and taken off an output's.

namespace eval port_budgets {
  variable held {}
  variable references {}
}

proc port_budgets::hold {} {
  variable held {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_budgets::real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {"-reference_pin" in $args} {
        lappend ::port_budgets::held [list COMMAND $args]
      } else {
        ::port_budgets::real_COMMAND {*}$args
      }
    }]
  }
}

# Register of the level nearest its mean arrival, as sign-off picks it: rising-edge registers only, macros and
# clock gates left out, each register at the midpoint of its early and late arrival.
# $outside: instance names whose registers belong to another level
proc port_budgets::reference {clock outside} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    if {[lsearch -exact $outside [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "port budgets: $name has no arrival of $clock"
    }
    lappend sinks [list $name $early $late]
  }
  if {[llength $sinks] == 0} {
    error "port budgets: $clock reaches no register of the level"
  }

  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + ([lindex $sink 1] + [lindex $sink 2]) / 2}]
  }
  set mean [expr {$total / [llength $sinks]}]

  set best {}
  foreach sink [lsort -index 0 $sinks] {
    lassign $sink name early late
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $name $early $late]
    }
  }
  lassign $best gap name early late
  return [dict create pin $name early $early late $late mean $mean registers [llength $sinks]]
}

proc port_budgets::apply {outside} {
  variable held
  variable references {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::port_budgets::real_$command ::$command
  }

  foreach call $held {
    lassign $call command words
    # With several corners loaded, one plain delay would carry one corner's
    # arrival into every corner: the fast corner's early arrival made every
    # input path miss hold at the slow corner by the gap between the corners,
    # and hold repair padded out_ready's paths with about 300 ps of buffers.
    # An input's budget counts from the reference as sign-off's does at each
    # corner (the launch side's own arrival), so it keeps its reference pin
    # there. An output's keeps the plain delay, whose corner mixing only makes
    # the fast corner's setup and the slow corner's hold read better than they
    # are, where neither binds.
    if {$command eq "set_input_delay" && [sta::multi_corner]} {
      ::set_input_delay {*}$words
      continue
    }
    set options {}
    set positional {}
    set clock ""
    set sides {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock {
          set clock [lindex $words [incr index]]
        }
        -reference_pin {
          incr index
        }
        -max - -min {
          lappend sides $word
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            lappend options $word
          } else {
            lappend positional $word
          }
        }
      }
    }
    if {$clock eq "" || [llength $positional] != 2} {
      error "port budgets: cannot read $command $words"
    }
    lassign $positional delay ports
    if {[llength $sides] == 0} {
      set sides {-max -min}
    }

    set clock_name [get_name [get_clocks $clock]]
    if {![dict exists $references $clock_name]} {
      dict set references $clock_name [port_budgets::reference $clock_name $outside]
    }
    set reference [dict get $references $clock_name]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    foreach side $sides {
      set arrival [dict get $reference [expr {$side eq "-max" ? "late" : "early"}]]
      $command -clock $clock_name $side {*}$options [expr {$delay + $sign * $arrival}] $ports
    }
  }

  dict for {clock reference} $references {
    puts [format "port budgets: %s from %s, early %.1f, late %.1f, mean %.1f over %d registers" $clock \
      [dict get $reference pin] [dict get $reference early] [dict get $reference late] [dict get $reference mean] \
      [dict get $reference registers]]
  }
  return [llength $held]
}
