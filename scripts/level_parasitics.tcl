# Netlist and parasitics of one level's stage, for timing the levels flat

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
load_stage $::env(STAGE)

# Estimates skip nets held by case analysis and ideal clock nets, and every mode needs them all.
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

# A routed stage is extracted, a placed one estimated from where its cells stand
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
puts "figure parasitics [expr {$routed ? {extracted} : {estimated from placement}}]"

write_verilog $::env(NETLIST_OUT)
