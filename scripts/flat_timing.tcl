# Slack of the engine timed flat across the lane boundary, and its paths from port to port, in one mode and corner

source $::env(SCRIPTS_DIR)/flat_design.tcl
set report $::env(REPORT)
set name "$::env(MODE) $corner"

# Whole design
set figures [dict create \
  setup_wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}] \
  setup_tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  hold_wns_ps [expr {1e12 * [sta::worst_slack_cmd min]}] \
  hold_tns_ps [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

# Drivers without parasitics, shown but not judged
# The routed levels leave a few dozen adder carry and sum pins so, and a lane read without its SPEF would show
# thousands.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: cannot read the parasitic annotation report"
}
dict set figures unannotated_drivers $unannotated

# Paths across the lane boundary
# Every such path passes a pin of a lane instance, whether it runs from the top into a lane, out of one, or
# from one lane to another.
set boundary [get_pins -of_objects $lanes]
foreach {side delay} {setup max hold min} {
  set slack none
  foreach path [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -endpoint_path_count 1] {
    set path_slack [expr {1e12 * [$path slack]}]
    if {$slack eq "none" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  dict set figures ${side}_boundary_wns_ps $slack
}

# Paths from an input port to an output port
# At the top and at each lane instance seen flat, every pair of ports joined by logic alone is listed, each
# with its worst setup slack. A pair is found by asking for one path at a time and leaving out the input
# ports already found.
proc base_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc except_named {pins names} {
  set kept {}
  foreach pin $pins {
    if {[get_full_name $pin] ni $names} {
      lappend kept $pin
    }
  }
  return $kept
}

# Lane pin that a path enters by, where it then leaves the lane by exit
proc lane_entry {path lane exit} {
  set entry ""
  set inside 0
  set previous ""
  foreach point [$path points] {
    set pin [$point pin]
    set now [string match $lane/* [get_full_name $pin]]
    if {$now && !$inside} {
      set entry [get_full_name [get_nets -of_objects $pin]]
    } elseif {!$now && $inside && [get_full_name [get_nets -of_objects $previous]] eq $exit} {
      break
    }
    set inside $now
    set previous $pin
  }
  set found [get_pins -quiet $entry]
  if {$entry eq "" || [llength $found] != 1 || ![get_property $found is_hierarchical] ||
      [get_property $found direction] ne "input"} {
    error "flat timing: no lane input pin found on a path through $exit"
  }
  return $entry
}

set port_pairs {}
set top_outputs {}
foreach path [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -group_path_count 1000000 \
    -endpoint_path_count 1] {
  lappend top_outputs [get_full_name [$path endpoint]]
}
foreach output [lsort -unique $top_outputs] {
  set inputs [all_inputs]
  while {[llength $inputs] > 0} {
    set found [find_timing_paths -from $inputs -to [get_ports $output] -unconstrained -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $found] == 0} {
      break
    }
    set starts {}
    foreach path $found {
      set start [get_full_name [$path startpoint]]
      lappend port_pairs [list top $start $output [expr {1e12 * [$path slack]}]]
      lappend starts $start
    }
    set inputs [except_named $inputs $starts]
  }
}

foreach lane $lanes {
  set lane_name [get_full_name $lane]
  set lane_inputs [get_pins -of_objects $lane -filter "direction == input"]
  set lane_outputs [get_pins -of_objects $lane -filter "direction == output"]
  if {[llength [find_timing_paths -through $lane_inputs -through $lane_outputs -unconstrained -group_path_count 1 \
      -endpoint_path_count 1]] == 0} {
    continue
  }
  foreach output $lane_outputs {
    set output_name [get_full_name $output]
    set inputs $lane_inputs
    while {[llength $inputs] > 0} {
      set found [find_timing_paths -through $inputs -through $output -unconstrained -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $found] == 0} {
        break
      }
      set entries {}
      foreach path $found {
        set entry [lane_entry $path $lane_name $output_name]
        lappend port_pairs [list $lane_name $entry $output_name [expr {1e12 * [$path slack]}]]
        lappend entries $entry
      }
      set inputs [except_named $inputs $entries]
    }
  }
}

# Only the pairs named in PORT_PATHS_ALLOWED may exist, each given as module:input:output with bus names
# without their index, and a lane's pins by the lane's own port names
set allowed [lmap entry $::env(PORT_PATHS_ALLOWED) { split $entry : }]
set port_lines {}
set not_allowed 0
foreach pair [lsort -dictionary -index 0 [lsort -dictionary -index 2 [lsort -dictionary -index 1 $port_pairs]]] {
  lassign $pair level from to slack
  set module [expr {$level eq "top" ? $top_design : $top_lane_master}]
  set key [list $module [base_name [lindex [split $from /] end]] [base_name [lindex [split $to /] end]]]
  set verdict allowed
  if {$key ni $allowed} {
    set verdict "not allowed"
    incr not_allowed
  }
  lappend port_lines [format "%-10s %-34s %-34s %9.1f   %s" $level $from $to $slack $verdict]
}
dict set figures port_paths [llength $port_lines]
dict set figures port_paths_not_allowed $not_allowed

set out [open $report w]
puts $out "Flat timing, $name, clock tree [expr {$clock_tree_built ? {propagated} : {ideal}}]\n"
dict for {key value} $figures {
  set text $value
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set text [format %.1f $value]
  }
  puts $out [format "%-24s %10s" $key $text]
  puts "figure $key $text"
}

puts $out "\nPaths from an input port to an output port, at the top and in each lane\n"
puts $out [format "%-10s %-34s %-34s %9s   %s" level from to slack verdict]
foreach line $port_lines {
  puts $out $line
  puts "port path $line"
}
puts $out ""
close $out

report_checks -path_delay max -through $boundary -group_path_count 10 -format end >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -format end >> $report
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs] -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -from [all_inputs] -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

set failed {}
foreach key {setup_wns_ps hold_wns_ps} {
  if {[dict get $figures $key] < 0} {
    lappend failed "negative $key"
  }
}
if {$not_allowed > 0} {
  lappend failed "$not_allowed port paths not allowed"
}
if {[llength $failed] > 0} {
  puts "flat timing, $name: [join $failed {, }], see $report"
  exit 1
}
puts "flat timing, $name: no negative slack, no port path but those allowed"
