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
set die_sites 2885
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

# Clock pin
# The clock pin is an M5 bar inside the inner edge, so that the top's clock
# net reaches it from M6 through one via and never runs below its trunk layers
set clock_pin_layer M5
set clock_pin_size {0.12 0.6}
set clock_pin_inset 0.2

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
set macro_clock_tolerance 4
set macro_delay_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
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

# Macro clock offset
# The macros hang on a tree of their own under clkbuf_macro_root. Delay
# buffers ahead of that root set the macros' mean clock arrival to
# macro_clock_early before the registers' mean, at the slow corner.
proc clock_means {} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set at [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend macros $at
    } else {
      lappend registers $at
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}] \
    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
}

proc macro_clock_error {} {
  lassign [clock_means] registers macros low high
  set error [expr {$registers - $::macro_clock_early - $macros}]
  puts [format "macro clock: registers %.1f ps, macros %.1f ps (%.1f to %.1f), %.1f ps to add" \
    $registers $macros $low $high $error]
  return $error
}

proc add_macro_delay {master} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_macro_root]
  set input [$root findITerm A]
  set source [$input getNet]
  set index 0
  while {[$block findInst clkbuf_macro_delay$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_delay$index]
  lassign [$root getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_delay$index]
  $net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $input connect $net
  return $inst
}

# Takes out the delay buffer next to the root, if there is one
proc remove_macro_delay {} {
  set block [ord::get_db_block]
  set input [[$block findInst clkbuf_macro_root] findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_macro_delay* [[$driver getInst] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set net [$input getNet]
  set source [[$inst findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $input connect $source
  return 1
}

# One delay buffer at a time, kept only where it brings the mean closer
proc tune_macro_clock {estimate} {
  set error [macro_clock_error]
  for {set step 0} {$step < 12 && abs($error) > $::macro_clock_tolerance} {incr step} {
    if {$error > 0} {
      set master [lindex $::macro_delay_buffers [expr {$error > 30 ? 1 : 0}]]
      add_macro_delay $master
      {*}$estimate
      set next [macro_clock_error]
      if {abs($next) >= abs($error)} {
        remove_macro_delay
        {*}$estimate
        break
      }
    } else {
      if {![remove_macro_delay]} {
        break
      }
      {*}$estimate
      set next [macro_clock_error]
      if {abs($next) >= abs($error)} {
        add_macro_delay [lindex $::macro_delay_buffers 0]
        {*}$estimate
        break
      }
    }
    set error $next
  }
  macro_clock_error
}
