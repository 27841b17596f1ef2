source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/fences.tcl
load_stage_corners 4_place
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_net [[$block findBTerm core_clk] getNet]
set fabric_net [[$block findBTerm fabric_clk] getNet]
set lanes [find_macros $lane_master *]
set store [find_macros $store_master $store_pattern]

# Places to keep clock buffers out of: macros with their halos, and the fences,
# whose legalizer would push a buffer that is not in the group far away
set keep_out {}
foreach inst [concat $lanes $store] {
  set box [$inst getBBox]
  lappend keep_out [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Nearest point outside every keep-out box. A step out of one box can land in
# the next (out of the merge fence into a lane's halo), so the search follows
# up to three steps and keeps the shortest way that ends free.
proc keep_out_box {x y} {
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return ""
}

proc free_spot {x y} {
  set best {}
  set open [list [list $x $y 0.0]]
  for {set step 0} {$step <= 3 && [llength $open] > 0} {incr step} {
    set next {}
    foreach point $open {
      lassign $point px py cost
      set box [keep_out_box $px $py]
      if {$box eq ""} {
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best $point
        }
        continue
      }
      lassign $box x1 y1 x2 y2
      foreach move [list [list [expr {$x1 - 1}] $py [expr {$cost + $px - $x1 + 1}]] \
          [list [expr {$x2 + 1}] $py [expr {$cost + $x2 + 1 - $px}]] \
          [list $px [expr {$y1 - 1}] [expr {$cost + $py - $y1 + 1}]] \
          [list $px [expr {$y2 + 1}] [expr {$cost + $y2 + 1 - $py}]]] {
        lassign $move to_x to_y
        if {$to_x > $::core_left + 1 && $to_x < $::core_right - 2 && $to_y > $::core_bottom && $to_y < $::core_top - 1} {
          lappend next $move
        }
      }
    }
    set open $next
  }
  if {$best eq ""} {
    error "clock: no point outside the macros and fences near [format {%.1f %.1f} $x $y] um"
  }
  return [lrange $best 0 1]
}

# Fixed cells that a clock buffer must not overlap, in database units
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps_fixed {x1 y1 x2 y2} {
  foreach box $::fixed_boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Columns of the top's supply straps, in database units
# A buffer under a strap, or beside it, finds the tracks above its pins taken
# by the strap and the via stacks that feed it, and the router's way up to the
# trunk layers then jogged out past the cell (53 of the 69 trunk pieces off
# their layers in make_signoff_2). Clock buffers keep clear of the columns.
set strap_columns {}
set strap_keep [expr {round($clock_strap_clearance * $dbu)}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend strap_columns [list [expr {[$box xMin] - $strap_keep}] [$box yMin] [expr {[$box xMax] + $strap_keep}] [$box yMax]]
      }
    }
  }
}
puts "clock: [llength $strap_columns] strap columns kept clear of clock buffers"

proc under_strap {x1 y1 x2 y2} {
  foreach box $::strap_columns {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Clock buffers that a legalization left under a strap column go to the
# nearest free sites clear of it, and stay there
proc keep_clock_buffers_clear {} {
  set block [ord::get_db_block]
  set row_height [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set site [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set buffers {}
  foreach {name entry} [clock_nets $::clock_ports] {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set box [[$driver getInst] getBBox]
      if {[under_strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend buffers [$driver getInst]
      }
    }
  }
  if {[llength $buffers] == 0} {
    puts "clock: no clock buffer under a strap column"
    return
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isCore]} {
      dict lappend occupied [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set moved 0
  foreach inst $buffers {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set home ""
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
      set home [[[$inst getGroup] getRegion] getName]
    }
    set found ""
    foreach rise {0 1 -1 2 -2} {
      set row [expr {[$box yMin] / $row_height + $rise}]
      if {![dict exists $occupied $row]} {
        continue
      }
      set cells [dict get $occupied $row]
      for {set step 1} {$step <= 80 && $found eq ""} {incr step} {
        foreach sign {-1 1} {
          set x [expr {[$box xMin] + $sign * $step * $site}]
          set y [expr {$row * $row_height}]
          if {[under_strap $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
            continue
          }
          set clear 1
          foreach cell $cells {
            lassign $cell a b other
            if {$other ne $inst && $x < $b && $a < $x + $width} {
              set clear 0
              break
            }
          }
          set orient [row_orient $x $y $width]
          if {$clear && $orient ne "" && [fence_of $x $y] eq $home && [fence_of [expr {$x + $width - 1}] $y] eq $home} {
            set found [list $x $y $orient]
            break
          }
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      puts "clock: no free site clear of the straps near [$inst getName]"
      continue
    }
    lassign $found x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied [expr {[lindex $found 1] / $row_height}] [list [lindex $found 0] [expr {[lindex $found 0] + $width}] $inst]
    incr moved
  }
  puts "clock: $moved of [llength $buffers] clock buffers moved clear of the strap columns"
}

proc row_orient {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return [$row getOrient]
    }
  }
  return ""
}

# Buffers of the H and the taps are fixed where they are put, on the nearest
# free site, so that no later legalization moves them off their arm. The
# legalizer moves other cells out of their way instead.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [free_spot $x $y] x y
  set master [[ord::get_db] findMaster $master]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [expr {round($::site_width * $dbu)}]
  set left [expr {round($::core_left * $dbu) + round(($x - $::core_left) / $::site_width) * $site}]
  set bottom [expr {round($::core_bottom * $dbu) + round(($y - $::core_bottom) / $::row_height) * round($::row_height * $dbu)}]
  set row_height [expr {round($::row_height * $dbu)}]
  set found ""
  foreach rise {0 1 -1 2 -2 3 -3 4 -4} {
    set trial_bottom [expr {$bottom + $rise * $row_height}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48} {
      set trial [expr {$left + $step * $site}]
      if {[overlaps_fixed $trial $trial_bottom [expr {$trial + $width}] [expr {$trial_bottom + $height}]]
          || [under_strap $trial $trial_bottom [expr {$trial + $width}] [expr {$trial_bottom + $height}]]} {
        continue
      }
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $trial_bottom && [$box xMin] <= $trial && $trial + $width <= [$box xMax]} {
          set found [list $trial $trial_bottom [$row getOrient]]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "clock: no free site in a row near [format {%.1f %.1f} $x $y] um for $name"
  }
  lassign $found trial bottom orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $trial $bottom
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $trial $bottom [expr {$trial + $width}] [expr {$bottom + $height}]]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Store macro clock pins come off the net before the tree is built
set macro_pins {}
foreach inst $store {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_net} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_pins] store macro clock pins held off the tree"

# Early branch of the store
# A lane's checkpoint_ready is decided from the store's transfer state and
# counts, through several levels of logic and a wire to the lane's inner edge,
# so the transfer control's registers launch early, and the store macros are
# clocked early for their hold. Both take a branch of their own, which the
# balance sets store_early_clock before the others. Each macro brings its
# nearest registers into the branch, so that the tree builder puts it on a
# leaf with them, and the wire into its M4 pin belongs to a net that clocks
# registers and may run below the trunk layers. A net that fed a macro pin
# alone left the router a piece of M4 beside the macro that no via stack over
# the pin can avoid.
proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isCore] && [$master isSequential]
    && [$master getName] ni $::dfm_clock_gates}]
}

set early_sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {![is_register_pin $iterm]} {
    continue
  }
  set name [[$iterm getInst] getName]
  foreach pattern $early_clock_registers {
    if {[string match $pattern $name]} {
      dict set early_sinks $name $iterm
      break
    }
  }
}
set transfer_registers [dict size $early_sinks]
foreach macro_pin $macro_pins {
  lassign [location $macro_pin] x y
  set near {}
  foreach iterm [$core_net getITerms] {
    if {![is_register_pin $iterm] || [dict exists $early_sinks [[$iterm getInst] getName]]} {
      continue
    }
    lassign [location $iterm] sink_x sink_y
    lappend near [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm]
  }
  foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$store_macro_partners - 1}]] {
    set iterm [lindex $entry 1]
    dict set early_sinks [[$iterm getInst] getName] $iterm
  }
}
puts "clock: $transfer_registers transfer control registers and [expr {[dict size $early_sinks] - $transfer_registers}] registers beside the store macros take the early branch"

# Buffers at most one spacing apart along an L-shaped path, vertical first,
# the last one at the far end and named without a number
proc chain {name master source from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set rise [expr {abs($y2 - $y1)}]
  set length [expr {$rise + abs($x2 - $x1)}]
  set steps [expr {max(1, int(ceil($length / $::clock_repeater_spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set walk [expr {$length * $step / $steps}]
    if {$walk <= $rise} {
      set x $x1
      set y [expr {$y1 + ($y2 >= $y1 ? 1 : -1) * $walk}]
    } else {
      set x [expr {$x1 + ($x2 >= $x1 ? 1 : -1) * ($walk - $rise)}]
      set y $y2
    }
    set suffix [expr {$step == $steps ? "" : "_repeater$step"}]
    set source [clock_buffer $name$suffix $master $x $y $source]
  }
  return $source
}

# H-tree
# The die centre lies between the store macros, where no cell can stand, so
# the trunk splits at the column's south end. The root by the south pin drives
# a buffer at each south corner of the column, and from each a repeated trunk
# runs north along the column's side to the arm buffer level with the centre.
# Each arm runs north and south to a buffer beside each lane pin. The two
# sides mirror each other, so the four lane pins are equally far from the root.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {$core_bottom + 1}]
set root_net [clock_buffer clock_h_root $clock_trunk_buffer $pin_x $trunk_y $core_net]

set lane_pins {}
foreach lane $lanes {
  set pin [$lane findITerm core_clk]
  lassign [location $pin] x y
  lappend lane_pins [list $lane $pin $x $y]
}
set arms [dict create]
foreach side {west east} {
  set side_pins {}
  foreach entry $lane_pins {
    if {($side eq "west") == ([lindex $entry 2] < $centre_x)} {
      lappend side_pins $entry
    }
  }
  if {[llength $side_pins] == 0} {
    continue
  }
  set lane_x [lindex $side_pins 0 2]
  set arm_x [expr {$lane_x + ($side eq "west" ? 1 : -1) * ($column_gap + $clock_arm_offset)}]
  set corner_net [clock_buffer clock_h_${side}_corner $clock_trunk_buffer $arm_x $trunk_y $root_net]
  set arm_net [chain clock_h_$side $clock_trunk_buffer $corner_net [list $arm_x $trunk_y] [list $arm_x $centre_y]]
  dict set arms $side [list $arm_net $arm_x]
  foreach entry $side_pins {
    lassign $entry lane pin x y
    $pin disconnect
    set driver_x [expr {$x + ($side eq "west" ? 1 : -1) * $clock_arm_offset}]
    set lane_net [clock_buffer clock_h_[$lane getName] $clock_lane_buffer $driver_x $y $arm_net]
    $pin connect $lane_net
  }
}

# Taps of the top's own registers
# Sinks are grouped by where they lie: west of the lanes (parser), east of them
# (merge), between the lanes and the die edges (feed and token stages), and in
# the column north of the store macros or beside them. Each group's tap hangs
# on the nearest H net through repeaters, and the tree builder makes the tree
# below the tap. A clock gate gets a tap of its own beside it, because the
# tree builder does not balance a gated branch against the free ones.
set lane_outer_west 1e9
set lane_west_edge 1e9
set lane_east_edge -1e9
set lane_outer_east -1e9
foreach lane $lanes {
  set box [$lane getBBox]
  set lane_outer_west [expr {min($lane_outer_west, double([$box xMin]) / $dbu)}]
  set lane_west_edge [expr {min($lane_west_edge, double([$box xMax]) / $dbu)}]
  set lane_east_edge [expr {max($lane_east_edge, double([$box xMin]) / $dbu)}]
  set lane_outer_east [expr {max($lane_outer_east, double([$box xMax]) / $dbu)}]
}
set store_top 0
foreach inst $store {
  set store_top [expr {max($store_top, double([[$inst getBBox] yMax]) / $dbu)}]
}

proc sink_group {x y} {
  if {$x < $::lane_outer_west} {
    return west
  }
  if {$x < $::lane_west_edge} {
    return west_inner
  }
  if {$x > $::lane_outer_east} {
    return east
  }
  if {$x > $::lane_east_edge} {
    return east_inner
  }
  if {$y > $::store_top} {
    return column_north
  }
  return [expr {$x < $::centre_x ? "column_west" : "column_east"}]
}

set groups [dict create]
set gates {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_h_* [[$iterm getInst] getName]]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] in $dfm_clock_gates} {
    lappend gates $iterm
    continue
  }
  if {[dict exists $early_sinks [[$iterm getInst] getName]]} {
    continue
  }
  lassign [location $iterm] x y
  dict lappend groups [sink_group $x $y] $iterm
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# H net that feeds a group, and where the way to its tap starts
proc tap_source {group} {
  set side [expr {[string match *west* $group] || $group eq "column_north" ? "west" : "east"}]
  lassign [dict get $::arms $side] net x
  return [list $net $x $::centre_y]
}

proc add_tap {name iterms x y group} {
  lassign [tap_source $group] source from_x from_y
  set tap_net [chain $name $::clock_trunk_buffer $source [list $from_x $from_y] [list $x $y]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts [format "clock: %s with %d sinks at %.1f %.1f um" $name [llength $iterms] $x $y]
  return [[ord::get_db_block] findInst $name]
}

set branches [dict create]
dict for {group iterms} $groups {
  lassign [centroid $iterms] x y
  switch $group {
    west - east - west_inner - east_inner {
      set y $centre_y
    }
    column_west - column_east {
      set x [lindex [dict get $arms [expr {$group eq "column_west" ? "west" : "east"}]] 1]
    }
    column_north {
      set x $centre_x
    }
  }
  dict set branches $group [add_tap clock_tap_$group $iterms $x $y $group]
}
set index 0
foreach iterm $gates {
  lassign [location $iterm] x y
  dict set branches gate$index [add_tap clock_tap_gate$index [list $iterm] $x $y [sink_group $x $y]]
  incr index
}
lassign [centroid [dict values $early_sinks]] x y
dict set branches store_early [add_tap clock_tap_store_early [concat [dict values $early_sinks] $macro_pins] \
  $x $y [sink_group $x $y]]


# Tree below the taps and from the fabric pin
# A gated branch gets a tree only if its net is listed.
set tree_nets [list $fabric_net]
dict for {name tap} $branches {
  lappend tree_nets [[$tap findITerm Y] getNet]
}
foreach {name entry} [clock_nets $clock_ports] {
  lassign $entry net leaf
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $dfm_clock_gates} {
    lappend tree_nets $net
  }
}

# The fences are opened while the tree is built, or its buffers for a fenced
# module's registers would be put outside the fence, far from them. The
# buffers whose loads all lie in a group then join it.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_sink_slew $clock_sink_slew -clk_nets [lmap net $tree_nets {$net getName}]
foreach region [$block getRegions] {
  $region setRegionType EXCLUSIVE
}
set_dont_touch [get_cells {clock_h_* clock_tap_*}]
set_propagated_clock [all_clocks]

# Registers onto the store macros' leaves
# The tree builder gives each macro a leaf of its own, which drives no
# register and so would be a trunk net into the macro's M4 pin. Each macro's
# two nearest registers of the early branch move onto its leaf, which then
# clocks registers and is a leaf of the tree. Moved instead onto a register
# leaf, the macros came 18 to 52 ps late, behind that leaf's own load.
set store_macro_leaf_registers 2
foreach iterm $macro_pins {
  lassign [location $iterm] x y
  set own [$iterm getNet]
  set near {}
  foreach sink [dict values $early_sinks] {
    if {[$sink getNet] eq $own} {
      continue
    }
    lassign [location $sink] sink_x sink_y
    lappend near [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink]
  }
  set moved 0
  foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$store_macro_leaf_registers - 1}]] {
    set sink [lindex $entry 1]
    $sink disconnect
    $sink connect $own
    incr moved
  }
  puts "clock: $moved registers moved onto the leaf of [[$iterm getInst] getName] ([$own getName])"
}

# Tree buffers of fenced registers
# The tree builder keeps its buffers out of the fences, so a leaf of the
# parser's registers stood at the fence's edge, up to 45 um from its sinks,
# and its clock slew reached 62 ps at the typical corner. Each buffer whose
# loads all lie in one fence goes to their centroid, the leaves first and
# then each level above at the centroid of the buffers it drives. The later
# legalization puts them into the fence's group.
proc fence_of {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return ""
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [is_repeater $inst]} {
    lappend tree_buffers $inst
  }
}
set moved [dict create]
for {set level 0} {$level < 6} {incr level} {
  foreach inst $tree_buffers {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set fence ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set load_fence [fence_of $x $y]
      if {$load_fence eq "" || ($fence ne "" && $load_fence ne $fence)} {
        set count 0
        break
      }
      set fence $load_fence
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] $fence
    }
  }
}
foreach fence [lsort -unique [dict values $moved]] {
  puts "clock: [llength [lsearch -all [dict values $moved] $fence]] tree buffers moved to their loads in fence $fence"
}

# Buffers on legal sites first, because the delay to a lane pin changes with
# the length of its stub
fill_groups
legalize
keep_clock_buffers_clear

# Balance
# Every branch (a tap of the top, or a lane with its own insertion from its
# view) can only be made later, so each gets delay buffers ahead of it, one
# at a time, until its registers' mean lies within half a buffer of the
# latest branch as first measured. The target stays fixed, or a branch that
# overshoots would raise it for all the others.
foreach lane $lanes {
  dict set branches [$lane getName] [$block findInst clock_h_[$lane getName]]
}

proc branch_registers {} {
  set owner [dict create]
  dict for {name root} $::branches {
    if {[[$root getMaster] isBlock]} {
      continue
    }
    set queue [list [[$root findITerm Y] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst] || $master in $::dfm_clock_gates} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isCore]} {
          dict set owner [$inst getName] $name
        }
      }
    }
  }
  return $owner
}

proc branch_arrivals {owner insertion} {
  set values [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [[sta::sta_to_db_inst [get_property $pin instance]] getName]
    if {[dict exists $owner $name]} {
      dict lappend values [dict get $owner $name] [arrival $pin]
    }
  }
  foreach lane $::lanes {
    dict lappend values [$lane getName] [expr {[arrival [get_pins [$lane getName]/core_clk]] + $insertion}]
  }
  set means [dict create]
  dict for {name list} $values {
    dict set means $name [list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [llength $list]]
  }
  return $means
}

proc delay_branch {root index} {
  set block [ord::get_db_block]
  set input [$root findITerm A]
  set source [$input getNet]
  lassign [$root getLocation] x y
  set name [$root getName]_delay$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $root setDoNotTouch 0
  $input disconnect
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $input connect $net
  $root setDoNotTouch 1
  $inst setDoNotTouch 1
}

set insertion [lane_insertion]
puts [format "clock: lane insertion %.1f ps from its slow view" $insertion]
set owner [branch_registers]
set delays [dict create]
proc branch_offset {name} {
  return [expr {$name eq "store_early" ? $::store_early_clock : 0.0}]
}

for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means [branch_arrivals $owner $insertion]
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[lmap {name figures} $means {expr {[lindex $figures 0] + [branch_offset $name]}}]]
    dict for {name figures} $means {
      puts [format "clock: %s at %.1f ps (%.1f to %.1f, %d registers) before balance" $name {*}$figures]
    }
  }
  set added 0
  dict for {name figures} $means {
    if {[lindex $figures 0] + [branch_offset $name] < $target - $clock_balance_step / 2 && $round < $clock_balance_rounds} {
      dict incr delays $name
      delay_branch [dict get $branches $name] [dict get $delays $name]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
dict for {name figures} $means {
  set count [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}]
  puts [format "clock: %s at %.1f ps (%.1f to %.1f, %d registers) after %d delay buffers, target %.1f" \
    $name {*}$figures $count [expr {$target - [branch_offset $name]}]]
}

# Repairs would size or remove buffers placed by hand
set_dont_touch [get_cells {clock_h_* clock_tap_*}]

# Trunk nets on their layers
set trunks [trunk_nets $clock_ports]
route_nets_on $trunks $dfm_trunk_layers
puts "clock: [llength $trunks] trunk nets held to [join $dfm_trunk_layers -]"

# Port delays count from the mean clock arrival at the registers, which the
# constraints can only measure with the tree in, so they are read again
set clock_tree_built 1
source $::env(SCRIPTS_DIR)/port_budgets.tcl
port_budgets::hold
read_sdc $design_sdc
set_propagated_clock [all_clocks]

# Slew and load with room for routing, then setup at the slow corner and
# hold at the fast one. The design repair comes here and not after global
# routing, where it also buffers every net that runs over a lane. It takes
# the nets of scan_en too, which the case analysis of the functional mode
# would otherwise leave to one driver.
estimate_parasitics -placement
port_budgets::apply {}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
fill_groups
legalize
keep_clock_buffers_clear
global_connect
check_supplies

report_clock_skew
report_clock_latency
report_clock_balance 5_clock
report_figures 5_clock
write_verilog $build_dir/5_clock.v
save_stage 5_clock
