# Integration trial: the hand-off abstract of match_engine in a small chip,
# its supplies joined at M9, a bus routed over it and a few signals to its pins

set platform_dir $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set out $::env(TRIAL_DIR)
file mkdir $out

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/match_engine.lef
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*] {
  read_liberty $file
}
read_liberty $handoff/match_engine_slow.lib
read_verilog $::env(CHIP_NETLIST)
link_design integration_chip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [$block findInst u_engine]
set master [$engine getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Outline
# The block's x sits on a multiple of 0.768 um, so its M5 and M7 tracks are
# the chip's and its reserved M7 tracks fall on the chip's own (index 3 of
# every 4 from the west edge). Its y sits on the row and M4 grids (2.16 um).
set margin 200
set x0 [expr {ceil($margin / 0.768) * 0.768}]
set y0 [expr {ceil($margin / 2.16) * 2.16}]
set die_width [expr {ceil(($x0 + $width + $margin) / 0.768) * 0.768}]
set die_height [expr {ceil(($y0 + $height + $margin) / 2.16) * 2.16}]
set core 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core $core [expr {$die_width - $core}] [expr {$die_height - $core}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_engine -location [list $x0 $y0] -orientation R0 -exact
$engine setPlacementStatus FIRM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 2.16
puts [format "trial: die %.3f x %.3f um, block at %.3f %.3f" $die_width $die_height $x0 $y0]

# Block pin centres in chip coordinates
proc pin_centre {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst u_engine]
  set box [[lindex [[[$inst getMaster] findMTerm $name] getMPins] 0] getGeometry]
  set box [lindex $box 0]
  lassign [$inst getLocation] x y
  return [list [expr {($x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {($y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
}

proc put {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x / 0.054) * 54}] [expr {round($y / 0.27) * 270}]
  $inst setPlacementStatus PLACED
}

# Registers beside the pins they serve, the bus registers south and north of
# the block's middle
for {set bit 0} {$bit < 6} {incr bit} {
  lassign [pin_centre "in_tag\[$bit\]"] x y
  put tag_reg_$bit [expr {$x - 15}] $y
}
lassign [pin_centre in_ready] x y
put ready_reg [expr {$x - 15}] $y
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [pin_centre "out_data\[$bit\]"] x y
  put out_reg_$bit [expr {$x + 15}] $y
}
for {set bit 0} {$bit < 8} {incr bit} {
  set x [expr {$x0 + $width / 2 + 40 + 6 * $bit}]
  put bus_launch_$bit $x [expr {$y0 - 15}]
  put bus_capture_$bit $x [expr {$y0 + $height + 15}]
}
lassign [pin_centre scan_en] x y
put tie_scan_en $x [expr {$y - 10}]
lassign [pin_centre core_clk] clock_x clock_y
put clk_buffer_root $clock_x 10
put clk_buffer_engine $clock_x [expr {$clock_y - 10}]
lassign [pin_centre "in_tag\[0\]"] x y
put clk_buffer_west [expr {$x - 25}] $y
lassign [pin_centre "out_data\[0\]"] x y
put clk_buffer_east [expr {$x + 25}] $y
put clk_buffer_south [expr {$x0 + $width / 2 + 60}] [expr {$y0 - 25}]
put clk_buffer_north [expr {$x0 + $width / 2 + 60}] [expr {$y0 + $height + 25}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary
detailed_placement
check_placement -verbose

# Supplies
# The chip's M9 straps take the block's pitch and phase, so that each one runs
# over the block's own M9 supply pin of its net and joins it there.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set first_vdd {}
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend first_vdd [expr {double([$box xMin]) / $dbu}]
  }
}
set first_vdd [tcl::mathfunc::min {*}$first_vdd]
set m9_pitch 12.5
set block_halo 1.0
set m9_offset [expr {fmod($x0 + $first_vdd - $core, $m9_pitch)}]
define_pdn_grid -name chip -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid chip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid chip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid chip -layer M5 -width 0.12 -pitch 6.144 -spacing 2.952 -offset 1.0
add_pdn_stripe -grid chip -layer M8 -width 0.5 -pitch 2.748 -spacing 0.874 -offset 0.446
add_pdn_stripe -grid chip -layer M9 -width 2.0 -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - 2.0}] -offset $m9_offset
add_pdn_connect -grid chip -layers {M1 M2}
add_pdn_connect -grid chip -layers {M2 M5}
add_pdn_connect -grid chip -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 5
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch {0.114 0.114}

# The grid keeps its straps off the block but not a spacing away from its
# edge, so an M8 blockage a micron past the block steers it and is taken out
# again.
set m8 [[ord::get_db_tech] findLayer M8]
lassign [$engine getLocation] ex ey
set reach [expr {round($block_halo * $dbu)}]
set ring [odb::dbObstruction_create $block $m8 [expr {$ex - $reach}] [expr {$ey - $reach}] \
  [expr {$ex + [$master getWidth] + $reach}] [expr {$ey + [$master getHeight] + $reach}]]
pdngen
odb::dbObstruction_destroy $ring

# The grid stops its M9 straps at the block too, so each one is drawn on
# across the block over the block's own M9 pin of its net.
foreach net {VDD VSS} {
  set low {}
  set high {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend low [$box yMin]
        lappend high [$box yMax]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {$ex + [$box xMin]}] $low [expr {$ex + [$box xMax]}] $high STRIPE
    }
  }
}

# Block supply pins that a chip strap of their own net covers; the supply
# check at the end proves the grid whole
set joined 0
set pins 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign [$engine getLocation] ex ey
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      incr pins
      set px0 [expr {$ex + [$box xMin]}]
      set px1 [expr {$ex + [$box xMax]}]
      set py0 [expr {$ey + [$box yMin]}]
      set py1 [expr {$ey + [$box yMax]}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 <= $px0 && $sx1 >= $px1 && $sy0 <= $py0 && $sy1 >= $py1} {
          incr joined
          break
        }
      }
    }
  }
}
puts "figure block_supply_pins $pins"
puts "figure block_supply_pins_joined $joined"

# Routing
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

proc count_faults {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}
puts "figure route_markers [count_faults $out/route_drc.rpt]"

# The router leaves out faults against supplies and blockages, which the
# whole-layout check lists
drt::check_drc -output_file $out/check_drc.rpt
puts "figure layout_faults [count_faults $out/check_drc.rpt]"

# Supply check, layout and parasitics for the timing sessions
check_power_grid -net VDD
check_power_grid -net VSS
write_def $out/chip.def
source $::env(FLOW_DIR)/extraction.tcl
extract_with_cuts
write_spef $out/chip.spef
