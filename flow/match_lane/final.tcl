source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
set clock_tree_built 1
load_stage_corners 8_fill
set_propagated_clock [all_clocks]

# Netlist without the cells that carry no logic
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
write_verilog -remove_cells $physical $build_dir/9_final.v
save_stage 9_final

extract_routed
write_spef $build_dir/9_final.spef
write_sdc $build_dir/9_final.sdc
foreach corner {slow fast} {
  report_clock_skew -digits 1 -corner $corner
}
report_figures 9_final ""
