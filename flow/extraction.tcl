# Parasitics of a routed level as sign-off extracts them

# The technology LEF gives the cuts no resistance, so they take the kit's own
# wire settings, which are in kilohms.
proc extract_with_cuts {} {
  set handle [open $::platform_dir/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line all cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $handle
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}
