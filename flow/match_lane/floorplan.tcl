source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_lane/setup.tcl

# Kit and netlist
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

# Outline
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set margin [expr {2 * $row_height}]
set core_left $margin
set core_bottom $margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
set banks [find_macros $bank_master *u_head_banks*]
set windows [find_macros $window_master *u_history_window*]
puts "floorplan: [llength $banks] head bank and [llength $windows] window macros"

set core_top [expr {$die_height - $margin}]
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $window_master] window_width window_height

# Head banks in the west corners, pins facing the hash and bypass logic between
# the two columns.
set bank_west $margin
set bank_east [expr {$bank_west + $bank_width + $bank_channel}]
foreach inst $banks column {west west east east} row {north south north south} {
  if {$inst eq ""} {
    continue
  }
  set x [expr {$column eq "west" ? $bank_west : $bank_east}]
  set y [expr {$row eq "north" ? $core_top - $bank_height : $margin}]
  put_macro $inst $x $y [expr {$column eq "west" ? "MY" : "R0"}]
}

# Window copies along the north and south edges. Each copy is a pair in name
# order, pins facing each other across its way's align and compare logic.
set copy_start [expr {$bank_east + $bank_width + $cluster_gap}]
set copy_pitch [expr {2 * $window_width + $compare_channel + $copy_gap}]
set copy 0
foreach {first second} $windows {
  set x [expr {$copy_start + ($copy % 2) * $copy_pitch}]
  set y [expr {$copy < 2 ? $core_top - $window_height : $margin}]
  put_macro $first $x $y MY
  if {$second ne ""} {
    put_macro $second [expr {$x + $window_width + $compare_channel}] $y R0
  }
  incr copy
}

# The mouth of a compare channel takes about 600 nets on its vertical tracks.
# Filled to the placement density, a channel drew in enough of the align and
# compare logic that 726 nets had to cross there, so a soft blockage keeps the
# placer's logic in the band, where the macro pins are the only wires into the
# channel. It reaches mouth_clearance into the band because cells crowded at
# the mouth left 118 router violations where the pin wires turn. Repairs may
# still put buffers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($mouth_clearance * $dbu)}]
set middle [expr {round($die_height / 2 * $dbu)}]
foreach {first second} $windows {
  if {$second eq ""} {
    continue
  }
  set bottom [[$first getBBox] yMin]
  set top [[$first getBBox] yMax]
  if {$bottom > $middle} {
    set bottom [expr {$bottom - $clearance}]
  } else {
    set top [expr {$top + $clearance}]
  }
  set channel [odb::dbBlockage_create $block [[$first getBBox] xMax] $bottom [[$second getBBox] xMin] $top]
  $channel setSoft
}

check_macros

# Rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Pins on the inner edge, the clock at its middle
lassign $clock_pin_size clock_pin_width clock_pin_height
place_pin -pin_name core_clk -layer $clock_pin_layer -pin_size $clock_pin_size \
  -location [list [expr {$die_width - $clock_pin_inset - $clock_pin_width / 2}] [expr {$die_height / 2}]]

# Scan pins in pairs, one pair at the middle of each chain's strip
set chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "$scan_in_port\\\[*" [$bterm getName]]} {
    incr chains
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {($chain + 0.5) * $die_height / $chains}]
  place_pin -pin_name "$scan_in_port\[$chain\]" -layer $pin_layer -location [list $die_width [expr {$y - $row_height}]] \
    -force_to_die_boundary
  place_pin -pin_name "$scan_out_port\[$chain\]" -layer $pin_layer -location [list $die_width [expr {$y + $row_height}]] \
    -force_to_die_boundary
}
place_pins -hor_layers $pin_layer -ver_layers $strap_layer \
  -exclude left:* -exclude top:* -exclude bottom:*

# Scan flops replace plain ones once the floorplan stands
source $::env(SCRIPTS_DIR)/scan_swap.tcl
swap_scan_flops

write_settings {halo bank_channel compare_channel signal_layers pin_layer clock_pin_layer strap_layer dfm_trunk_layers scan_chain_limit}
save_stage 1_floorplan
