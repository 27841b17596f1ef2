# Static drop estimate of the top's grid before placement, with each lane and
# store macro drawing a fixed power (openroad -exit scripts/grid_drop.tcl)
# Environment: GRID_DEF, LANE_LEF, LANE_LIB, LANE_MW, STORE_MW, GRID_OUT

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(LANE_LEF)
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(LANE_LIB)
read_def $::env(GRID_DEF)

# The kit gives M8 and M9 no resistance; these are its extraction rules'
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Macro power
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "match_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_MW) / 1000.0}]
    lappend lanes [$inst getName]
  } elseif {[string match fakeram7_* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(STORE_MW) / 1000.0}]
  }
}
if {[llength $lanes] != 4} {
  error "grid_drop: [llength $lanes] lanes in $::env(GRID_DEF)"
}

# Drop at each lane's node, for each rail
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(GRID_OUT)/$net.voltage.csv
  set handle [open $::env(GRID_OUT)/$net.voltage.csv]
  gets $handle
  set worst 0.0
  set found 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 0] in $lanes} {
      set volts [lindex $fields end]
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      set worst [expr {max($worst, $drop)}]
      incr found
    }
  }
  close $handle
  if {$found != 4} {
    error "grid_drop: $found lane nodes in $net.voltage.csv"
  }
  puts [format "grid_drop: %s worst lane %.1f mV (%.2f%%)" $net [expr {$worst * 1000}] [expr {100 * $worst / $supply}]]
}
