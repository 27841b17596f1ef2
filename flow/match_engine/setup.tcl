# Top level settings

set design match_engine
source [file join [file dirname $::env(PNR_HOOKS)] pnr_top.tcl]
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
set die_rows 941
set die_sites [expr {10 * $die_rows}]
set lane_master match_lane
set store_master fakeram7_*
set store_pattern *u_store*
set halo 1.62
set lane_gap 12.0
set column_gap 6.5
set store_side 8.0
set store_root_clearance 4.0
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
set clock_pin_layer M7

# Power grid
set strap_layer M5
set strap_width 0.12
set strap_pitch 6.144
set bus_layer_width 0.5
set bus_layer_pitch 2.748
set bus_layer_offset 0.446
set bump_layer_width 2.0
set bump_layer_pitch 12.5
set lane_strap_gap 0.5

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
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_lane_buffer BUFx24_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_arm_offset 3.0
set clock_repeater_spacing 70.0
set clock_balance_step 25.0
set clock_balance_rounds 30
# Hold timed flat through the lanes reads a few ps worse than the top alone
# (out_data missed by 2.4 ps at the fast corner with 5 ps here)
set hold_margin 10
set hold_cells {HB*xp67_ASAP7*}
set clock_max_skew 40
# Registers of the store's transfer control, whose paths to the lanes'
# checkpoint_ready pins are the top's longest, take an early branch with the
# store macros, 35 ps (one level of the tree) before the other registers
set early_clock_registers {
  u_store.checkpoint_written* u_store.restore_read_count* u_store.checkpoint_behind*
  u_store.checkpoint_lower_held* u_store.checkpoint_header_taken* u_store.engine_state*
  u_store.engine_restore* u_store.engine_lane* u_store.engine_checkpoint*
  u_store.restore_header_sent* u_store.restore_valid* u_store.read_stage*
}
set store_early_clock 35.0
set store_macro_partners 4
set clock_strap_clearance 0.15

# Register clock pins may see 60 ps at the typical corner. The tree builder
# already aims at 37.5 ps at the slow corner where rows have room, so this
# bound changes nothing today; in the crowded parser and merge fences the
# leaves still reach 80 to 95 ps at the slow corner.
set clock_sink_slew 60

# Clock arrival at the lanes' registers
# The lane's views give its registers' mean clock arrival from its clock pin
# for each corner, in ps, which the top's own registers are balanced to.
proc lane_clock_figure {corner key} {
  set handle [open $::env(LANE_VIEWS)/match_lane_$corner.clock]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key (.*)\$" $text all value]} {
    error "lane views: no $key in match_lane_$corner.clock"
  }
  return $value
}

proc lane_insertion {} {
  return [lane_clock_figure slow register_mean_ps]
}

# Late clock arrival in ps at the slow corner
proc arrival {pin} {
  return [expr {double([get_property $pin arrival_max_rise])}]
}

# Skew and insertion of core_clk through the hierarchy: the top's own
# registers, and each lane's pin plus its registers' mean arrival
proc report_clock_balance {stage} {
  set top {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend top [arrival $pin]
    }
  }
  set mean [lane_insertion]
  set lanes {}
  foreach inst [find_macros $::lane_master *] {
    set at [arrival [get_pins [$inst getName]/core_clk]]
    lappend lanes [expr {$at + $mean}]
    puts [format "balance: %s pin %.1f ps, registers' mean %.1f ps" [$inst getName] $at [expr {$at + $mean}]]
  }
  set all [concat $top $lanes]
  set figures [dict create \
    top_registers [llength $top] \
    top_latency_ps [format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
      [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]] \
    lane_mean_latency_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$lanes] [tcl::mathfunc::max {*}$lanes]] \
    skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] \
    insertion_ps [format %.1f [tcl::mathfunc::max {*}$all]]]
  set out [open $::build_dir/$stage.clock_balance w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts "balance: $key $value"
  }
  close $out
}

# Routing
set route_slew_margin 35
set routed_slew_margin 10
set eco_wire_length 1000
set route_cap_margin 25
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
