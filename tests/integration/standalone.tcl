# Integration trial: the block's netlist and parasitics timed on its own with
# the hand-off SDC of one mode, which must read with no help from the flow

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
read_corner $corner
read_verilog $handoff/match_engine.v
link_design match_engine
read_spef $handoff/match_engine_$corner.spef
read_sdc $handoff/match_engine.$::env(MODE).sdc
set_propagated_clock [all_clocks]

set report $::env(TRIAL_DIR)/standalone_$::env(MODE)_$corner.rpt
set handle [open $report w]
foreach {name delay} {setup max hold min} {
  set slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd $delay]}]]
  puts "figure standalone_${name}_ps $slack"
  puts $handle "standalone_${name}_ps $slack"
}
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -to [get_ports in_ready] -digits 1 >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
