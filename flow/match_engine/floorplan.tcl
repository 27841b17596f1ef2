source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl

# Kit, lane views and netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [macro_lefs] {
  read_lef $lef
}
read_corner slow
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup

# Outline, twice as wide as tall
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set margin [expr {4 * $row_height}]
set core_left $margin
set core_bottom $margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
reserved_tracks

# Centres of a lane's M5 supply straps in its own frame
proc strap_centres {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach supply {VDD VSS} {
    foreach mpin [[$master findMTerm $supply] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $::strap_layer} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  return $centres
}

# Lanes
# Each lane moves from its planned corner toward the column and the die's
# middle, to the nearest place where every supply strap, and so every via stack
# that the grid lands on it, keeps off the reserved M7 tracks and its pins sit
# on the top's M4 tracks. The channels therefore never grow past their plan.
set lanes [find_macros $lane_master *]
puts "floorplan: [llength $lanes] lanes"
set store [find_macros $store_master $store_pattern]
puts "floorplan: [llength $store] store macros"

set column_centre [expr {$die_width / 2}]
lassign [master_size $store_master] store_width store_height
set column_width [expr {2 * $store_side + 2 * $store_width + 2 * $halo}]
lassign [master_size $lane_master] lane_width lane_height
set lane_block [[ord::get_db] findMaster $lane_master]
set centres [strap_centres $lane_block]
# A signal pin on the edge layer stands for all of them: they share its track phase
set edge_y ""
foreach mterm [$lane_block getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$edge_y eq "" && [$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq $edge_pin_layer} {
        set edge_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $edge_pin_layer]]
set m4_first [expr {double([lindex [$m4_grid getGridY] 0]) / $dbu}]
set m4_pitch [expr {double([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / $dbu}]

proc place_lane {inst x y orient mirrored_x mirrored_y} {
  for {set step 0} {$step < 256} {incr step} {
    set trial [expr {$x + $step * 0.001 * ($mirrored_x ? -1 : 1)}]
    set clear 1
    foreach centre $::centres {
      set top_x [expr {$mirrored_x ? $trial + $::lane_width - $centre : $trial + $centre}]
      if {![clear_of_reserved $top_x [expr {$::strap_width / 2}]]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    error "floorplan: no place for [$inst getName] keeps its straps off the reserved tracks"
  }
  set pin_y [expr {$mirrored_y ? $y + $::lane_height - $::edge_y : $y + $::edge_y}]
  set shift [expr {fmod($pin_y - $::m4_first, $::m4_pitch)}]
  if {$y + $::lane_height / 2 < $::die_height / 2} {
    set y [expr {$y + fmod($::m4_pitch - $shift, $::m4_pitch)}]
  } else {
    set y [expr {$y - $shift}]
  }
  place_macro -macro_name [$inst getName] -location [list $trial $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set west_x [expr {$column_centre - $column_width / 2 - $column_gap - $lane_width}]
set east_x [expr {$column_centre + $column_width / 2 + $column_gap}]
set south_y [expr {$die_height / 2 - $lane_gap / 2 - $lane_height}]
set north_y [expr {$die_height / 2 + $lane_gap / 2}]
foreach inst $lanes x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $south_y $north_y] \
    orient {R0 MX MY R180} {
  if {$inst eq ""} {
    continue
  }
  place_lane $inst $x $y $orient [expr {$orient in {MY R180}}] [expr {$orient in {MX R180}}]
}

# Store column: a 2 by 2 block of macros, pins facing the restore registers
# at its sides, spill and fill FIFOs left to the north end. The block stands
# far enough north of the core's edge that the clock root finds its sites
# beside the south pin, since the lanes now fill the height.
set store_west [expr {$column_centre - $halo - $store_width}]
set store_east [expr {$column_centre + $halo}]
set store_south [expr {$core_bottom + $store_root_clearance}]
set store_north [expr {$store_south + $store_height + 2 * $halo}]
foreach inst $store x [list $store_west $store_west $store_east $store_east] \
    y [list $store_south $store_north $store_south $store_north] \
    orient {R0 R0 MY MY} {
  if {$inst eq ""} {
    continue
  }
  put_macro $inst $x $y $orient
}

check_macros

# Rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Pins by edge
# The clock pins are on M7, so that no trunk wire has to start on a lower
# layer, each on the M7 track nearest the column's centre line that keeps clear
# of the reserved ones. The core clock enters at the middle of the south edge
# and the fabric clock at the middle of the north edge, above the FIFOs.
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $clock_pin_layer]]
set m7_pitch [expr {double([lindex [$m7_grid getGridX] 1] - [lindex [$m7_grid getGridX] 0]) / $dbu}]
set clock_x [expr {double([lindex [$m7_grid getGridX] 0]) / $dbu + round(($column_centre - double([lindex [$m7_grid getGridX] 0]) / $dbu) / $m7_pitch) * $m7_pitch}]
while {![clear_of_reserved $clock_x [expr {$dfm_reserved_width / 2}]]} {
  set clock_x [expr {$clock_x + $m7_pitch}]
}
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name fabric_clk -layer $clock_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary

# Scan pins of the top's own chains in pairs under the column, where most of
# its registers are; the lanes' scan pins follow their lanes
set own_chains {}
foreach {clock chains} $scan_domains {
  lassign $chains count first
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend own_chains $index
  }
}
set pitch [expr {$column_width / [llength $own_chains]}]
set x [expr {$column_centre - $column_width / 2 + $pitch / 2}]
foreach index $own_chains {
  place_pin -pin_name "$scan_in_port\[$index\]" -layer $north_south_pin_layer -location [list [expr {$x - 0.27}] 0] \
    -force_to_die_boundary
  place_pin -pin_name "$scan_out_port\[$index\]" -layer $north_south_pin_layer -location [list [expr {$x + 0.27}] 0] \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {spill_* fill_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {core_rst_n fabric_rst_n scan_*}] -region bottom:*
place_pins -hor_layers $edge_pin_layer -ver_layers $north_south_pin_layer

source $::env(SCRIPTS_DIR)/scan_swap.tcl
swap_scan_flops

# Fences
# The parser and the merge take the strips between the lanes and the west and
# east core edges, and the spill and fill FIFOs the north end of the column,
# under their pins. The FIFO fence stops short of the store macros, because
# buffers between the two sides of the die can only cross the column there.
source $::env(FLOW_DIR)/match_engine/fences.tcl
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
create_fence parser $core_left $core_bottom $west_x $core_top
create_fence merge [expr {$east_x + $lane_width}] $core_bottom $core_right $core_top
create_fence spill_fill [expr {$column_centre - $column_width / 2}] [expr {$core_top - $fifo_fence_height}] \
  [expr {$column_centre + $column_width / 2}] $core_top

fill_groups

write_settings {halo lane_gap column_gap store_side signal_layers edge_pin_layer north_south_pin_layer dfm_trunk_layers scan_chain_limit}
save_stage 1_floorplan
