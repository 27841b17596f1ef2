# Lane partition settings

set design match_lane
set cell_flavors {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set macro_masters {fakeregfile_128x64 fakeram_256x64}

# The kit gives these macros a typical view only, which every corner reads
proc macro_views {corner} {
  set views {}
  foreach master $::macro_masters {
    lappend views $::platform_dir/lib/NLDM/$master.lib
  }
  return $views
}

proc macro_lefs {} {
  set lefs {}
  foreach master $::macro_masters {
    lappend lefs $::platform_dir/lef/$master.lef
  }
  return $lefs
}

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
# Over the macros only M5, which is vertical, is free, so the height is set
# by the band between the two macro rows, which carries every horizontal wire
# between the west and the inner strip (35 um at 444 rows). The width then
# gives 52% partition utilization.
set die_sites 2840
set die_rows 444
set bank_master fakeregfile_*
set window_master fakeram_*
set halo 1.62
set bank_channel 10.8
set compare_channel 10.8
set cluster_gap 5.4
set copy_gap [expr {2 * $halo}]
set mouth_clearance 4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Layers
set signal_layers M2-M5
set pin_layer M4
set strap_layer M5

# Scan
set scan_chain_limit 400
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_domains {core_clk {20 0}}
set sync_first_stage_pattern *first_stage*

# Power grid
set strap_width 0.12
set strap_pitch 6.144
set strap_offset 1.476

# Placement
set place_density 0.62
set setup_margin 10

# Clock tree
set clock_ports {core_clk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Hold is repaired 10 ps past its limit, because flat timing through the top
# can read hold inside a lane a few picoseconds worse than the lane alone.
set hold_margin 10
set hold_cells {HB*xp67_ASAP7*}
set clock_max_skew 40
set macro_clock_early 60
set macro_buffer_delay 30
set tap_window 10
set gate_tolerance 10

# Routing
set macro_pin_strip 0.1
set macro_pin_cover M5
set route_setup_margin 5
set route_slew_margin 10
set route_repair_rounds 2
set marker_rounds 2
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
