# Scan flop swap on the database, run once the floorplan stands

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Every plain D flop becomes its scan twin, with SE on the scan enable and SI
# left open for stitching. A flop with a Q output has no twin in the kit, so
# one in the netlist stops the flow. Flops with an asynchronous reset (the
# reset synchronizers) have no twin either and stay out of the chains.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $::scan_enable_port]
  set swapped 0
  set unscanned 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -exact $::dfm_registers $name] < 0 || [string match SDF* $name]} {
      continue
    }
    set twin_name [scan_twin $name]
    if {$twin_name eq ""} {
      if {[string match DFFH* $name] || [string match DFFL* $name]} {
        lappend missing "[$inst getName] ($name)"
      } else {
        incr unscanned
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      lappend missing "[$inst getName] ($name)"
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $missing] > 0} {
    error "scan: [llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
  }
  puts "scan: $swapped flops swapped for scan flops, $unscanned registers left out of the chains"
}
