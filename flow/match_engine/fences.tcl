# Fences of the top's own modules

# Exclusive region with one box in microns and a group of the same name
proc create_fence {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbGroup_create $region $name
  puts [format "fence %s: %.2f %.2f %.2f %.2f um" $name $x1 $y1 $x2 $y2]
}

# Group members
# Only registers keep their module's name after synthesis, so a group takes
# the registers of its module by name and then, working back from them, every
# cell whose loads all lie in the group or on the group's own ports. Logic
# shared with another module stays free. Clock buffers are taken the same way,
# or the legalizer would push the leaves of a fenced module's tree out of its
# region. Cells placed by hand (dont_touch) stay where they were put, so a
# chain of clock repeaters toward a fence is never drawn into it.
proc fill_group {name pattern ports} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]

  # Repairs change what a cell drives, so every member but the module's own
  # registers is judged again
  foreach inst [$group getInsts] {
    if {![string match $pattern [$inst getName]]} {
      $group removeInst $inst
    }
  }
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] isCore] && [string match $pattern [$inst getName]]} {
      $group addInst $inst
      dict set members [$inst getName] 1
    }
  }

  set work {}
  foreach inst [$group getInsts] {
    lappend work $inst
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [group_port $bterm $ports] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend work [$iterm getInst]
        }
      }
    }
  }

  while {[llength $work] > 0} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {![dict exists $members [$inst getName]]} {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [[$inst getMaster] isSequential]
          || [$inst isDoNotTouch] || ![loads_in_group $inst $members $ports]} {
        continue
      }
      $group addInst $inst
      dict set members [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![dict exists $members [[$driver getInst] getName]]} {
          lappend work [$driver getInst]
        }
      }
    }
  }
  return [dict size $members]
}

proc group_port {bterm patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc loads_in_group {inst members ports} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {![dict exists $members [[$load getInst] getName]]} {
          return 0
        }
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {![group_port $bterm $ports]} {
          return 0
        }
        incr loads
      }
    }
  }
  return [expr {$loads > 0}]
}

proc fill_groups {} {
  if {![info exists ::fences]} {
    return
  }
  foreach {name pattern ports} $::fences {
    puts "group $name: [fill_group $name $pattern $ports] cells"
  }
}
