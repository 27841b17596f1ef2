source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own M5 straps take the phase that keeps their via stacks off the
# reserved M7 tracks, as the lanes' straps do.
reserved_tracks
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_offset 1.0
while {![clear_of_reserved [expr {$core_left + $strap_offset + $strap_width / 2}] [expr {$strap_width / 2}]]} {
  set strap_offset [expr {$strap_offset + 0.001}]
}

# Rails, M5 straps, M8 bus straps and M9 straps under the bumps. Both upper
# layers take at most 2 um a strap, so M9 repeats four times between bumps of
# one rail (50 um) to keep its resistance down.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $bus_layer_width -pitch $bus_layer_pitch \
  -spacing [expr {$bus_layer_pitch / 2 - $bus_layer_width}] -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $bump_layer_width -pitch $bump_layer_pitch \
  -spacing [expr {$bump_layer_pitch / 2 - $bump_layer_width}] -offset [expr {$bump_layer_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes are fed by via stacks onto their M5 straps, the store macros on their
# M4 bars
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells match_lane -halo 0
add_pdn_connect -grid lanes -layers {M5 M8}
define_pdn_grid -name store -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo $halo
add_pdn_connect -grid store -layers {M4 M5}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Reserved M7 tracks become blockages over the whole outline, after the grid,
# whose via stacks are already in phase between them
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $dfm_reserved_layer]
set half [expr {round($dfm_reserved_width * [$block getDbUnitsPerMicron] / 2)}]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $layer] getGridX]
set reserved 0
for {set index $dfm_reserved_index} {$index < [llength $tracks]} {incr index $dfm_reserved_modulus} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
puts "power: $reserved reserved $dfm_reserved_layer tracks blocked"

save_stage 2_power
