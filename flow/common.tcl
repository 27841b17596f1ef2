# Procedures shared by the stage scripts of both levels

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design_sdc $::env(DESIGN_SDC)
source $::env(DFM_RULES)
source $::env(PNR_HOOKS)

# Liberty of one corner: standard cells of every threshold flavor, then the macros
proc liberty_files {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $::cell_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach view [macro_views $corner] {
    lappend files $view
  }
  return $files
}

proc read_corner {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# Clock wires are priced on M5, where the trunks run, and not at the kit's
# average, which is near three times the resistance
proc read_timing_setup {} {
  read_sdc $::design_sdc
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_stage {stage} {
  read_corner slow
  read_db $::build_dir/$stage.odb
  read_timing_setup
}

# Slow and fast corners in one session, so that setup is repaired at the first
# and hold at the second
proc load_stage_corners {stage {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::build_dir/$stage.odb
  read_timing_setup
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Slew and load repair that also reaches the scan enable tree, which the
# functional constraints hold at a constant and so leave without slews
proc repair_design_with_scan {args} {
  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

# Every placement and legalization keeps the padding of the manufacturability
# rules
proc set_padding {} {
  set_placement_padding -masters $::dfm_padded_masters -left $::dfm_padding_sites -right $::dfm_padding_sites
}

proc legalize {} {
  set_padding
  detailed_placement
  check_placement -verbose
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [string match $pattern [$master getName]]} {
      incr count
    }
  }
  return $count
}

# Figures of a placed stage, one per line, for the run table
# The parasitics are estimated from the placement unless the stage gives
# another source, or none to keep those already read.
proc report_figures {stage {parasitics -placement}} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set cells [expr {[count_cells *] - [count_cells TAPCELL*] - [count_cells FILLER*]}]
  set slvt [expr {[count_cells *_ASAP7_75t_SL] - [count_cells FILLER*_ASAP7_75t_SL]}]
  set figures [dict create \
    stage $stage \
    wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
    hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
    hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]] \
    std_cells $cells \
    slvt_cells $slvt \
    slvt_share_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]]
  set out [open $::build_dir/$stage.figures w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts "figure $key $value"
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -format end > $::build_dir/$stage.endpoints.rpt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::build_dir/$stage.paths.rpt
}

# Macros of a master pattern under a hierarchy pattern, in name order
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] \
        && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Width and height in microns of the first library master of a pattern
proc master_size {pattern} {
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[string match $pattern [$candidate getName]]} {
        set master $candidate
        break
      }
    }
  }
  if {$master eq ""} {
    error "no master matches $pattern"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro at a lower left corner given in microns, moved down and left onto the
# site and row grid of the core, then up or down onto the tracks of its pins.
# Off the tracks, the router found no way into 1,952 macro pins.
proc put_macro {inst x y orient} {
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
  lassign [pin_track_offsets $inst $y $orient] up down
  set height [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set core_top [expr {double([[[ord::get_db_block] getCoreArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set y [expr {$y + $up + $height <= $core_top + 1e-6 ? $y + $up : $y - $down}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Distances up and down from a macro at y to where its signal pins on a
# horizontal layer sit on that layer's tracks
proc pin_track_offsets {inst y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MX R180}} {
          set centre [expr {[$master getHeight] - $centre}]
        }
        set tracks [[$block findTrackGrid $layer] getGridY]
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        set offset [expr {(round($y * $dbu) + $centre - $first) % $pitch}]
        return [list [expr {double(($pitch - $offset) % $pitch) / $dbu}] [expr {double($offset) / $dbu}]]
      }
    }
  }
  return {0 0}
}

# Unconstrained endpoints, unclocked registers and loops stop the flow
proc require_clean_setup {stage} {
  set report $::build_dir/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  if {[file size $report] > 0} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    puts $text
    error "$stage: the constraints leave gaps, see $report"
  }
}

# Settings that the floorplan check holds to the targets
proc write_settings {names} {
  set out [open $::build_dir/settings.txt w]
  foreach name $names {
    puts $out "$name [set ::$name]"
  }
  close $out
}

# First reserved track and the pitch of reserved tracks, counted from the die's
# west edge on the tracks of the reserved layer
proc reserved_tracks {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::dfm_reserved_layer]
  set xs [[[ord::get_db_block] findTrackGrid $layer] getGridX]
  set pitch [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]
  set ::reserved_first [expr {double([lindex $xs $::dfm_reserved_index]) / $dbu}]
  set ::reserved_pitch [expr {$::dfm_reserved_modulus * $pitch}]
}

# Whether a vertical shape centred at x keeps off every reserved track
proc clear_of_reserved {x half_width} {
  set phase [expr {fmod($x - $::reserved_first, $::reserved_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::reserved_pitch}]
  }
  set keep [expr {$half_width + $::dfm_reserved_width / 2}]
  return [expr {$phase >= $keep && $phase <= $::reserved_pitch - $keep}]
}

# Nets of the clock trees from the given ports, traced through buffers,
# inverters and clock gates; a trunk net drives no clock pin of a register or
# a clock gate
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {[[$inst getMaster] isCore] && $inputs == 1 && $outputs == 1}]
}

proc clock_nets {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  return [clock_nets_from {*}$queue]
}

proc clock_nets_from {args} {
  set queue $args
  set found [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set follow [is_repeater $inst]
      if {[dict exists $::dfm_clock_pins $master] && [[$iterm getMTerm] getName] in [dict get $::dfm_clock_pins $master]} {
        set leaf 1
        set follow [expr {$master in $::dfm_clock_gates}]
      }
      if {$follow} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set found [$net getName] [list $net $leaf]
  }
  return $found
}

proc trunk_nets {ports} {
  set trunks {}
  foreach {name entry} [clock_nets $ports] {
    lassign $entry net leaf
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Macros must sit on the manufacturing grid, inside the core, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Every supply pin of every instance must be on a supply net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}
