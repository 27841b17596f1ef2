# Integration trial: paths from the chip's registers through match_engine, timed
# on the block's timing view or on its own netlists and parasitics, one corner
# a session

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set corner $::env(CORNER)
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set out $::env(TRIAL_DIR)

# Cells of the corner, and the block as its view or as netlists
# The flat block takes the store macros from the top's views and the lane's
# macros from the lane's, as the project's flat timing does.
set store_views [lsearch -all -inline -not -glob [macro_views $corner] $::env(LANE_VIEWS)/*]
set top_lane_master $lane_master
source $::env(FLOW_DIR)/match_lane/setup.tcl
set lane_macro_masters $macro_masters
foreach file [concat [liberty_files $corner] $store_views] {
  read_liberty $file
}
if {$view eq "model"} {
  read_liberty $handoff/match_engine_$corner.lib
} else {
  read_verilog $handoff/match_lane.v
  read_verilog $handoff/match_engine.v
}
read_verilog $::env(CHIP_NETLIST)
link_design -hier integration_chip

read_spef $out/chip.spef
if {$view eq "flat"} {
  read_spef -path u_engine $handoff/match_engine_$corner.spef
  foreach lane [get_cells -hierarchical -filter "ref_name == $top_lane_master" *] {
    read_spef -path [get_full_name $lane] $handoff/match_lane_$corner.spef
  }
}

# Constraints
# The chip's clock reaches its own registers through a tree that adds the
# block's clock arrival at the register that its port budgets are measured
# from to the arrival at the block's clock pin, which the chip must do to meet
# those budgets. Derates follow the block's own constraints; the view already
# holds them for the block's inside.
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
set arrival {}
set handle [open $::env(TOP_VIEWS)/clock_$corner.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq "core_clk"} {
    dict set arrival [lindex $line 1] [lindex $line 2]
  }
}
close $handle
set block_pin [get_pins clk_buffer_engine/Y]
set early [expr {[get_property $block_pin arrival_min_rise] + [dict get $arrival reference_early]}]
set late [expr {[get_property $block_pin arrival_max_rise] + [dict get $arrival reference_late]}]
set chip_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ DFF*" *] -filter "name == CLK"]
set_clock_latency -min $early $chip_clock_pins
set_clock_latency -max $late $chip_clock_pins
puts [format "figure chip_clock_early_ps %.1f" $early]
puts [format "figure chip_clock_late_ps %.1f" $late]
if {$view eq "model"} {
  set derated [get_cells -filter "ref_name != match_engine" *]
} else {
  set derated [get_cells -hierarchical *]
}
set_timing_derate -early 0.95 -cell_delay $derated
set_timing_derate -late 1.05 -cell_delay $derated
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$view eq "flat"} {
  set typical_only [get_lib_cells [concat */fakeram7_256x256 [lmap master $lane_macro_masters { string cat */ $master }]]]
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -early 1.10 -cell_check $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
}

# Paths
proc worst {delay args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {1e12 * [$path slack]}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

set tag_registers [get_pins -of_objects [get_cells tag_reg_*] -filter "name == CLK"]
set tag_pins [get_pins u_engine/in_tag*]
set paths [list \
  tag_in [list -from $tag_registers -through $tag_pins] \
  tag_to_ready [list -from $tag_registers -to [get_pins ready_reg/D]] \
  ready [list -to [get_pins ready_reg/D]] \
  out_data [list -to [get_pins out_reg_*/D]] \
  bus [list -to [get_pins bus_capture_*/D]]]
set report $out/timing_${view}_$corner.rpt
set handle [open $report w]
puts $handle "Integration trial, $view view, $corner corner\n"
foreach {name words} $paths {
  foreach {side delay} {setup max hold min} {
    set slack [worst $delay {*}$words]
    puts "figure ${name}_${side}_ps $slack"
    puts $handle [format "%-20s %10s" ${name}_${side}_ps $slack]
  }
}
close $handle
report_checks -path_delay max -from $tag_registers -through $tag_pins -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -from $tag_registers -through $tag_pins -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -from $tag_registers -to [get_pins ready_reg/D] -digits 1 >> $report
report_checks -path_delay max -to [get_pins ready_reg/D] -digits 1 >> $report
report_checks -path_delay max -to [get_pins out_reg_*/D] -digits 1 >> $report
report_checks -path_delay min -to [get_pins out_reg_*/D] -digits 1 >> $report
