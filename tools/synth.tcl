# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES FILES..
lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count 4

# Liberty, in the order that tools.mk gives
foreach file $::env(LIBERTY) {
    read_liberty $file
}

# Cells kept out
# The platform's thin cells stay out as in the layout. Scan flops are swapped in after the floorplan, and DFFHQx4
# has no scan twin, so every flop must map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Registers as written
# Sign-off follows the RTL's registers by name, so none may be dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design $top

# Clock gates
# An instantiated gate whose enable is constant would be removed, and the scan enable must still reach every one.
set gates [get_cells -hierarchical -quiet *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
