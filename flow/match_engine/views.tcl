source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl

# One corner per session; with several loaded, every view takes the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views
read_corner $corner
read_db $build_dir/6_final.odb
set clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

# Parasitics as sign-off extracts them
source $::env(FLOW_DIR)/extraction.tcl
extract_with_cuts
write_spef $views/match_engine_$corner.spef
read_spef $views/match_engine_$corner.spef

write_timing_model -library_name match_engine_$corner -cell_name match_engine $views/match_engine_$corner.raw.lib

# Clock arrival at the top's own registers, and at the register that the port
# budgets are measured from, in ps
set out [open $views/clock_$corner.txt w]
foreach clock $clock_ports {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  set reference [lindex [at_mean_arrival $clock] 3]
  puts $out [format "%s registers %d" $clock [llength $times]]
  puts $out [format "%s earliest %.1f" $clock [tcl::mathfunc::min {*}$times]]
  puts $out [format "%s latest %.1f" $clock [tcl::mathfunc::max {*}$times]]
  puts $out [format "%s mean %.1f" $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $out [format "%s reference %s" $clock [get_full_name $reference]]
  puts $out [format "%s reference_early %.1f" $clock [get_property $reference arrival_min_rise]]
  puts $out [format "%s reference_late %.1f" $clock [get_property $reference arrival_max_rise]]
}
close $out

# Abstract and netlist once, from the slow session
# The abstract still blocks every layer whole; the hand-off opens the
# reserved M7 tracks in it afterwards.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/match_engine.raw.lef
  reserved_tracks
  set out [open $views/reserved_tracks.txt w]
  puts $out "reserved_first $reserved_first"
  puts $out "reserved_pitch $reserved_pitch"
  close $out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern [concat $filler_cells $tap_master] {
        if {[string match $pattern [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical $views/match_engine.v
}
