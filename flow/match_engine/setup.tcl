# Top level settings

set design match_engine
set cell_flavors {LVT RVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

proc macro_views {corner} {
  return [list $::platform_dir/lib/NLDM/fakeram7_256x256.lib $::env(LANE_VIEWS)/match_lane_$corner.lib]
}

proc macro_lefs {} {
  return [list $::platform_dir/lef/fakeram7_256x256.lef $::env(LANE_VIEWS)/match_lane.lef]
}

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set die_rows 963
set die_sites [expr {10 * $die_rows}]
set lane_master match_lane
set store_master fakeram7_*
set store_pattern *u_store*
set halo 1.62
set lane_gap 12.0
set column_gap 6.5
set store_side 8.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Fenced modules: group, register names, ports
set fences {
  parser u_parser.* {in_*}
  merge u_merge.* {out_*}
  spill_fill u_spill_fill.* {spill_* fill_*}
}
set fifo_fence_height 32.0

# Layers
set signal_layers M2-M7
set edge_pin_layer M4
set north_south_pin_layer M5

# Power grid
set strap_layer M5
set strap_width 0.12
set strap_pitch 6.144
set bus_layer_width 2.0
set bus_layer_pitch 10.8
set bump_layer_width 2.0
set bump_layer_pitch 12.5

# Placement
set place_density 0.62
set setup_margin 10

# Scan
set scan_chain_limit 400
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_domains {core_clk {20 80} fabric_clk {4 100}}
set sync_first_stage_pattern *first_stage*

# Clock tree
set clock_ports {core_clk fabric_clk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_arm_offset 3.0
set hold_margin 5
set clock_max_skew 40
