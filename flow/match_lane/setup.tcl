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
set die_sites 3510
set die_rows 360
set bank_master fakeregfile_*
set window_master fakeram_*
set halo 1.62
set bank_channel 10.8
set compare_channel 10.8
set cluster_gap 5.4
set copy_gap [expr {2 * $halo}]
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
set hold_margin 5
set clock_max_skew 40
