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

# The same parasitics handed to the timer at every corner that is loaded, by
# way of a SPEF: the extraction alone reaches no timing
proc extract_for_timing {spef} {
  extract_with_cuts
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
