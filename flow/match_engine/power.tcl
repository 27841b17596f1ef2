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

# A stack from M5 to M8 leaves an M6 pad as tall as its cut array, and M6
# may be at most 0.64 um wide across its direction, so the arrays under the
# M8 straps are cut to a few rows. Their cuts stand 0.08 um apart,
# because V6 cuts need 45 nm of space and the grid's default packs them at
# 34 nm.
set stack_cut_pitch 0.08
set stack_rows 5

# Rails, M5 straps, M8 bus straps and M9 straps under the bumps. Most of the
# drop at a lane lies in the via stacks onto its M5 straps, so the M8 straps
# are narrow and close, which gives four stacks for each one of 2 um straps
# at 10.8 um. The drop analysis draws a lane's whole current at the lane's
# centre, so the M8 pitch is 1/48 of the distance between the two rows of
# lanes, and each lane's centre lies midway between a VDD and a VSS strap;
# otherwise one rail reads 40% more drop than the other. A strap of each
# rail also crosses the short M5 strap ends in the rows below and above the
# lanes, or the grid adds M8 pieces there that break the spacing to the
# regular straps. M9 repeats four times between bumps of one rail (50 um).
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $bus_layer_width -pitch $bus_layer_pitch \
  -spacing [expr {$bus_layer_pitch / 2 - $bus_layer_width}] -offset $bus_layer_offset
add_pdn_stripe -grid top -layer M9 -width $bump_layer_width -pitch $bump_layer_pitch \
  -spacing [expr {$bump_layer_pitch / 2 - $bump_layer_width}] -offset [expr {$bump_layer_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes are fed by via stacks onto their M5 straps, the store macros on their
# M4 bars. The top's straps stop half a micron short of a lane, or their ends
# come closer to the lane's own M5 than the spacing rule allows.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells match_lane -halo $lane_strap_gap
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch] -max_rows $stack_rows
define_pdn_grid -name store -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo $halo
add_pdn_connect -grid store -layers {M4 M5}

pdngen

# Short strap ends beside the lanes get their own via stacks, out of phase
# with the regular straps, and their M7 pads would sit on reserved tracks.
# Such a stack is taken out down to M5; the strap end still joins the rails.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stacks {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $dfm_reserved_layer} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set half_width [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
      if {![clear_of_reserved $centre $half_width]} {
        lappend stacks [list $swire [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
set removed 0
foreach stack $stacks {
  lassign $stack swire centre low high
  foreach box [$swire getWires] {
    set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
    if {$layer in {M5 M4 M3 M2 M1}} {
      continue
    }
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getRoutingLevel] < 5} {
        continue
      }
    }
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) <= 1 && [$box yMax] >= $low && [$box yMin] <= $high} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "power: [llength $stacks] via stacks off phase, $removed shapes taken out"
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
