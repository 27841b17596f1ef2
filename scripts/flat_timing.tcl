# Slack of the engine timed flat across the lane boundary, in one mode and corner

source $::env(SCRIPTS_DIR)/flat_design.tcl
set report $::env(REPORT)
set name "$::env(MODE) $corner"

# Whole design
set figures [dict create \
  setup_wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}] \
  setup_tns_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  hold_wns_ps [expr {1e12 * [sta::worst_slack_cmd min]}] \
  hold_tns_ps [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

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

set out [open $report w]
puts $out "Flat timing, $name, clock tree [expr {$clock_tree_built ? {propagated} : {ideal}}]\n"
dict for {key value} $figures {
  set text [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
  puts $out [format "%-24s %10s" $key $text]
  puts "figure $key $text"
}
close $out

report_checks -path_delay max -through $boundary -group_path_count 10 -format end >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -format end >> $report
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

set failed {}
foreach key {setup_wns_ps hold_wns_ps} {
  if {[dict get $figures $key] < 0} {
    lappend failed $key
  }
}
if {[llength $failed] > 0} {
  puts "flat timing, $name: negative slack ([join $failed {, }]), see $report"
  exit 1
}
puts "flat timing, $name: no negative slack"
