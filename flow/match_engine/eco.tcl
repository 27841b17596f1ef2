source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
set clock_tree_built 1

# Port budgets as sign-off reads them
# The layout tool times a budget against a reference pin with the pin's late
# arrival at one end of a path and its early arrival at the other, which made
# in_ready read about 60 ps worse here than at sign-off, so the repairs below
# gave it up. The budgets are held back while the constraints are read and
# set once the clock and wires are in, as in the flat check.
source $::env(SCRIPTS_DIR)/port_budgets.tcl
port_budgets::hold
load_stage_corners 6_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
route_nets_on [trunk_nets $clock_ports] $dfm_trunk_layers
source $::env(FLOW_DIR)/extraction.tcl
extract_for_timing $build_dir/6_eco.spef
port_budgets::apply {}

# Slews and loads on the routed wires
# The routed repair undoes a round whose routing leaves a marker, and so kept
# a few long nets of the store column over the slew limit, such as weak gates
# that setup repair put at one end of a 140 um wire. Here every cell is locked
# first, so that only new and resized cells move, and only their nets are
# routed again. The scan enable trees are repaired too.
set block [ord::get_db_block]

# A round of changes: every placed cell is locked before it, and after it the
# new and resized cells are legalized and their nets routed again
proc eco_begin {} {
  set ::masters [dict create]
  set ::statuses [dict create]
  foreach inst [$::block getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
}

proc eco_finish {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name]} {
      lappend changed $inst
    } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"
  legalize

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires of [dict size $nets] nets routed again"
  global_route -end_incremental
  dict for {name status} $::statuses {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
  }
  route_nets_first [trunk_nets $::clock_ports] -output_drc $::build_dir/6_eco.drc.rpt -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
}

eco_begin
source [file join [file dirname $::env(PNR_HOOKS)] pnr_eco.tcl]
repair_limits_only
repair_design_with_scan -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin \
  -max_wire_length $eco_wire_length

# Setup on the routed wires
# The routed repair judges on parasitics without the kit's extraction rules,
# and left three paths from the store's move_tag into the parser's input
# registers 2.5 ps short at sign-off, through a string of BUFx2 and BUFx3 on
# a 200 um wire (22.6 ps short here, with the extraction rules). The small
# buffers on each failing path between registers are sized up, hold buffers
# aside, and the setup repair then sizes the cells of the port paths, in_ready
# first, with no new logic or buffers, so that only resized cells move.
set eco_setup_margin 5
set eco_setup_buffer BUFx4f_ASAP7_75t_SL
set eco_setup_register SDFHx4_ASAP7_75t_SL
proc size_up_buffers {with_ports} {
  set sized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui [expr {$::eco_setup_margin * 1e-12}]]] {
      if {!$with_ports && [get_property [get_property $path endpoint] is_port]} {
        continue
      }
      set start [get_property $path startpoint]
      if {$with_ports && ![get_property $start is_port]} {
        set register [get_cells -of_objects $start]
        if {[regexp {^SDFHx[123]_ASAP7_75t_} [get_property [get_lib_cells -of_objects $register] name]]} {
          replace_cell $register $::eco_setup_register
          incr sized
        }
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUFx[23]|HB1xp67)_ASAP7_75t_} [get_property [get_lib_cells -of_objects $cell] name]]
            && ![regexp {^(hold|clkbuf_|clock_)} [get_full_name $cell]]} {
          replace_cell $cell $::eco_setup_buffer
          incr sized
        }
      }
    }
  }
  puts "eco: $sized buffers and registers on paths under $::eco_setup_margin ps sized up"
}
size_up_buffers 0
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap}

# Hold at the ends that still miss, now that the port budgets read as at
# sign-off
unset_dont_use $hold_cells
repair_hold_misses $hold_margin
set_dont_use $dont_use_cells

eco_finish

# Limits once more, on the wires just routed
# The buffers that the limit repair adds are routed only in the round above,
# and one of them drove 303 um of new wire to three loads 194 um apart, which
# sign-off read at 461 ps of slew against 320 ps (load_slew36715 in the
# layout of commit 760fbcf). The wires are extracted again, and while
# any pin is over its limit, the limit repair runs on them for another round.
set limit_rounds 2
for {set round 1} {$round <= $limit_rounds} {incr round} {
  extract_for_timing $build_dir/6_eco.spef
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $misses pins over a slew or load limit after [expr {$round - 1}] more rounds"
  if {$misses == 0} {
    break
  }
  eco_begin
  repair_design_with_scan -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin \
    -max_wire_length $eco_wire_length
  eco_finish
}

# Trunk wire off its layers
# The router still left a few trunk nets with an M5 piece beside a buffer,
# where the M6 track it took lay just past the reach of the pin (five nets,
# the worst 0.006 um over). The rule check names them, and their wires are
# taken out and routed again, trunks first, for a few rounds.
# One net kept its piece through every round of the layout of commit 5e5d4ba:
# an M5 jog of 0.108 um into the input pin of a trunk buffer that stood
# between the M5 supply straps, where no M6 track reaches the pin through one
# via stack. A net that keeps its piece for a second round has the cell
# nearest to the piece moved, so that its pin gets another access point, and
# the nets of every cell that legalization moved are routed again with it.
# The layout of release 1.1 needed a move of two sites along the row, but a
# piece can also come from an M6 track that lies just past the pin's reach
# above or below the cell, and only a move to another row changes that.
proc trunk_pieces_off_layers {round} {
  set def $::build_dir/6_eco.trunks$round.def
  set list $::build_dir/6_eco.trunks$round.nets
  file delete $list
  write_def $def
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}[macro_lefs]
  catch {exec openroad -python -exit $::env(SCRIPTS_DIR)/rule_check.py \
    --rules [file join [file dirname $::env(DFM_RULES)] rules.json] --lef {*}$lefs --def $def \
    --clock {*}$::clock_ports --trunk-nets $list} output
  if {![file exists $list]} {
    error "eco: the rule check wrote no list of trunk nets: $output"
  }
  set handle [open $list]
  set pieces {}
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer [lindex $line 1]] || ![string is integer [lindex $line 2]]} {
      error "eco: unparsed line in the rule check's list of trunk nets: $line"
    }
    lappend pieces $line
  }
  close $handle
  file delete $def
  return $pieces
}

# The standard cell of the net nearest to the point x, y
proc nearest_cell {net x y} {
  set best NULL
  set best_distance {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Moves a cell by the given number of sites and rows and legalizes around it;
# returns the nets of every cell that moved, or an empty list where the move
# could not be made legal. The cell is held firm while the others legalize,
# because it would otherwise go back to the site it left free.
proc nudge_cell {inst sites rows visited} {
  set locations [dict create]
  foreach other [$::block getInsts] {
    dict set locations [$other getName] [list [$other getLocation] [$other getOrient]]
  }
  lassign [$inst getLocation] x y
  set site [[$inst getMaster] getSite]
  set target_y [expr {$y + $rows * [$site getHeight]}]
  if {![dict exists $::row_orients $target_y]} {
    return {}
  }
  set target [list [expr {$x + $sites * [$site getWidth]}] $target_y]
  if {$target in $visited} {
    return {}
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $::row_orients $target_y]
  $inst setLocation {*}$target
  $inst setPlacementStatus FIRM
  set failed [catch {legalize} message]
  $inst setPlacementStatus PLACED
  if {$failed || [$inst getLocation] ne $target} {
    puts "eco: [$inst getName] not legal at $target"
    foreach other [$::block getInsts] {
      lassign [dict get $locations [$other getName]] location orient
      if {[$other getLocation] ne $location || [$other getOrient] ne $orient} {
        $other setOrient $orient
        $other setLocation {*}$location
      }
    }
    return {}
  }
  set nets [dict create]
  foreach other [$::block getInsts] {
    set location [lindex [dict get $locations [$other getName]] 0]
    if {[$other getLocation] ne $location} {
      puts "eco: [$other getName] moved from $location to [$other getLocation]"
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Moves tried in turn on a cell whose net keeps its piece, from where the cell
# first stood. A row up or down matters most: the M6 tracks keep their place
# against the rows only every few rows, so the track that the pin reaches
# changes with the row, while a move along the row leaves it where it was.
set nudges {{2 0} {-2 0} {0 1} {0 -1} {2 1} {-2 1} {2 -1} {-2 -1} {0 2} {0 -2} {4 0} {-4 0}}
set visited_locations [dict create]

set trunk_reroute_rounds 8
proc trunk_rounds {} {
  global block clock_ports build_dir nudges visited_locations trunk_reroute_rounds
  set previous {}
  for {set round 1} {$round <= $trunk_reroute_rounds} {incr round} {
    set pieces [trunk_pieces_off_layers $round]
    puts "eco: [llength $pieces] trunk nets with wire off their layers after round [expr {$round - 1}]"
    if {[llength $pieces] == 0} {
      break
    }
    set nets [dict create]
    set stuck {}
    foreach piece $pieces {
      lassign $piece name x y
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the rule check names a net that the layout lacks: $name"
      }
      dict set nets $name $net
      if {$name in $previous} {
        lappend stuck [list $net $x $y]
      }
    }
    if {[llength $stuck] > 0} {
      global_route -start_incremental
      foreach item $stuck {
        lassign $item net x y
        set inst [nearest_cell $net $x $y]
        if {$inst eq "NULL"} {
          error "eco: no standard cell on [$net getName]"
        }
        set name [$inst getName]
        if {![dict exists $visited_locations $name]} {
          dict set visited_locations $name [list [list [$inst getLocation]] [$inst getLocation]]
        }
        lassign [dict get $visited_locations $name] visited origin
        set moved {}
        foreach nudge $nudges {
          lassign [$inst getLocation] x y
          set site [[$inst getMaster] getSite]
          lassign $nudge sites rows
          set sites [expr {$sites + ([lindex $origin 0] - $x) / [$site getWidth]}]
          set rows [expr {$rows + ([lindex $origin 1] - $y) / [$site getHeight]}]
          set moved [nudge_cell $inst $sites $rows $visited]
          if {[llength $moved] > 0} {
            break
          }
        }
        if {[llength $moved] == 0} {
          puts "eco: $name on [$net getName] could not be moved"
        }
        lappend visited [$inst getLocation]
        dict set visited_locations $name [list $visited $origin]
        foreach other $moved {
          dict set nets [$other getName] $other
        }
      }
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: wires of [dict size $nets] nets routed again"
    if {[llength $stuck] > 0} {
      global_route -end_incremental
    }
    route_nets_first [trunk_nets $clock_ports] -output_drc $build_dir/6_eco.drc.rpt -verbose 1 \
      -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M5
    set previous [lmap piece $pieces {lindex $piece 0}]
  }
  if {$round > $trunk_reroute_rounds} {
    set pieces [trunk_pieces_off_layers final]
    puts "eco: [llength $pieces] trunk nets with wire off their layers after round $trunk_reroute_rounds"
  }
}
trunk_rounds

# Limits and setup after the trunk rounds
# A trunk round's incremental global route also moves the nets around any
# congestion that it meets, and in the first layout of release 1.2 one of them
# came back with 200 um of wire, 64 ps over the slew limit (_12752_), while a
# scan output's path lost 5 ps. The wires are extracted again, and while a pin
# is over its limit or a path misses, the repairs run once more, the buffers of
# port paths included, and the trunk rounds after them. That pass also sizes up
# the register that launches a failing path: in the same layout the store's
# engine_state[1] reached u_lane2/checkpoint_ready 3.5 ps late through ten
# SLVT gates and 200 um of wire, where setup repair had no move left, and its
# SDFHx4 gained 15 ps.
set final_passes 2
for {set pass 1} {$pass <= $final_passes} {incr pass} {
  extract_for_timing $build_dir/6_eco.spef
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set worst [sta::worst_slack -max]
  puts "eco: $misses pins over a slew or load limit and worst setup slack [format %.1f $worst] after the trunk rounds"
  if {$misses == 0 && $worst >= 0} {
    break
  }
  eco_begin
  repair_design_with_scan -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin \
    -max_wire_length $eco_wire_length
  size_up_buffers 1
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap}
  unset_dont_use $hold_cells
  repair_hold_misses $hold_margin
  set_dont_use $dont_use_cells
  eco_finish
  trunk_rounds
}
global_connect
check_supplies
save_stage 6_eco
