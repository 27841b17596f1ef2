source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl
load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps; the straps are the lane's supply pins, where the top's
# via stacks land
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Macros take the straps on their M4 supply bars
define_pdn_grid -name lane_macros -voltage_domains CORE -macro -default -halo $halo
add_pdn_connect -grid lane_macros -layers {M4 M5}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_power
