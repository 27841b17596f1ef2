# Scan chain stitching by location, run after the first global placement
source [file join [file dirname [info script]] scan_swap.tcl]

# Clock port that a clock pin traces back to, through buffers, inverters and
# clock gates; any other driver ends the trace with no port
proc clock_root {iterm} {
  set seen {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "" || [lsearch -exact $seen $net] >= 0} {
      return ""
    }
    lappend seen $net
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[lsearch -exact $::dfm_clock_gates $master_name] >= 0} {
      set iterm [$cell findITerm [lindex [dict get $::dfm_clock_pins $master_name] 0]]
      continue
    }
    set inputs {}
    set outputs 0
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
      incr outputs [$pin isOutputSignal]
    }
    if {![[$cell getMaster] isCore] || [llength $inputs] != 1 || $outputs != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Hang a chain end on a scan output port. The port's buffer, where synthesis
# left one, keeps driving the port and only its input moves.
proc connect_scan_out {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] == 1} {
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $net
  } else {
    set tie_net $old
    $bterm disconnect
    $bterm connect $net
  }
  remove_dead_driver $tie_net
}

proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
      return
    }
  }
  odb::dbInst_destroy $driver
}

# Die edge nearest to a port's pin, and the pin's centre
proc port_place {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      return [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan: port $port has no pin"
}

# Split a domain's flops into chains of equal length, each a strip at right
# angles to the edge with the scan ports. A chain runs away from that edge
# along one half of its strip and back along the other, so both of its ends
# lie at the ports. The kit's scan flops time SI whatever scan_en is, so a
# chain end far from its port would be a long path in functional mode too.
# A chain must not end on a synchronizer's first stage, so such an end trades
# places with the flop before it.
proc stitch_scan_chains {domains report} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend flops $root $inst
  }
  foreach root [dict keys $flops] {
    if {[lsearch -exact [dict keys $domains] $root] < 0} {
      error "scan: [llength [dict get $flops $root]] scan flops on clock '$root', which has no chains"
    }
  }

  set out [open $report w]
  puts $out "chain clock length first last"
  dict for {root settings} $domains {
    lassign $settings chains first_chain
    if {![dict exists $flops $root]} {
      puts "scan: no scan flop on $root, so its chains stay open"
      continue
    }
    set members {}
    foreach inst [dict get $flops $root] {
      lassign [$inst getLocation] x y
      lappend members [list $x $y $inst]
    }
    set count [llength $members]
    set length [expr {($count + $chains - 1) / $chains}]
    # A chain over the limit is stitched all the same and left to the
    # floorplan check, which fails on it
    if {$length > $::scan_chain_limit} {
      puts "scan: $count flops on $root need chains of $length, over $::scan_chain_limit"
    }
    # Strips go to the chains in the order of their scan output pins along
    # the edge, so each chain ends beside its own pin.
    set edge [lindex [port_place $block "$::scan_out_port\[$first_chain\]"] 0]
    set across [expr {$edge in {east west} ? 1 : 0}]
    set along [expr {1 - $across}]
    set toward [expr {$edge in {east north} ? "-increasing" : "-decreasing"}]
    set away [expr {$toward eq "-increasing" ? "-decreasing" : "-increasing"}]
    set pins {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [expr {$first_chain + $chain}]
      lappend pins [list $index [lindex [port_place $block "$::scan_out_port\[$index\]"] [expr {1 + $across}]]]
    }
    set indexes {}
    foreach pin [lsort -integer -index 1 $pins] {
      lappend indexes [lindex $pin 0]
    }
    set members [lsort -integer -index $across $members]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set base [expr {$chain * $count / $chains}]
      set top [expr {($chain + 1) * $count / $chains - 1}]
      set middle [expr {($base + $top) / 2}]
      set order {}
      foreach member [lsort -integer $away -index $along [lrange $members $base $middle]] {
        lappend order [lindex $member 2]
      }
      foreach member [lsort -integer $toward -index $along [lrange $members [expr {$middle + 1}] $top]] {
        lappend order [lindex $member 2]
      }
      set last [expr {[llength $order] - 1}]
      if {$last > 0 && [string match $::sync_first_stage_pattern [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
      }
      set index [lindex $indexes $chain]
      set net [port_net $block "$::scan_in_port\[$index\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $block [$inst findITerm QN]]
      }
      connect_scan_out $block "$::scan_out_port\[$index\]" $net
      puts $out "$index $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
  }
  close $out
}
