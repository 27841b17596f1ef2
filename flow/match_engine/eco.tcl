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
set sized 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$eco_setup_margin * 1e-12}]]] {
    if {[get_property [get_property $path endpoint] is_port]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^BUFx[23]_ASAP7_75t_} [get_property [get_lib_cells -of_objects $cell] name]]
          && ![regexp {^(hold|clkbuf_|clock_)} [get_full_name $cell]]} {
        replace_cell $cell $eco_setup_buffer
        incr sized
      }
    }
  }
}
puts "eco: $sized buffers on paths under $eco_setup_margin ps sized up"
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
# nearest to the piece moved by two sites, so that its pin gets another
# access point, and the nets of every cell that legalization moved are
# routed again with it.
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

# Moves a cell by the given number of sites and legalizes; returns the nets
# of every cell that moved, or an empty list where the cell did not move
proc nudge_cell {inst sites} {
  set locations [dict create]
  foreach other [$::block getInsts] {
    dict set locations [$other getName] [$other getLocation]
  }
  lassign [$inst getLocation] x y
  set site [[[$inst getMaster] getSite] getWidth]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $sites * $site}] $y
  legalize
  if {[$inst getLocation] eq [list $x $y]} {
    return {}
  }
  set nets [dict create]
  foreach other [$::block getInsts] {
    if {[$other getLocation] ne [dict get $locations [$other getName]]} {
      puts "eco: [$other getName] moved from [dict get $locations [$other getName]] to [$other getLocation]"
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

set trunk_reroute_rounds 6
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
      set moved [nudge_cell $inst 2]
      if {[llength $moved] == 0} {
        set moved [nudge_cell $inst -2]
      }
      if {[llength $moved] == 0} {
        puts "eco: [$inst getName] on [$net getName] could not be moved"
      }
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
global_connect
check_supplies
save_stage 6_eco
