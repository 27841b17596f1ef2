# Layout tool settings of the top's stages

# Repairs keep the logic as synthesis built it, and setup repair goes on to
# close the ends within reach when others still miss. The setting is kept in
# the database, so the later stages hold to it too. The tool's rebuilt logic
# had taken in_ready's compare, whose gates the acceptance logic shares, from
# -10.4 ps to -27.1 ps at placement (an OR5x1 of 40 ps among seven gates);
# kept as synthesis built it, the path read +8.6 ps.
proc keep_synthesis_logic {} {
  set_opt_config -keep_logic 1 -close_reachable 1
}

# Setup repair that changes a few cells at a time, each timed, on the paths
# that fail
proc repair_setup_few_cells {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}
