# Layout tool commands that OpenROAD lacks, behind procedures the flow calls

# Layer range of single nets, which the router and repairs keep to
proc route_nets_on {nets layers} {
  foreach net $nets {
    set_net_routing -layers [join $layers -] [get_nets [$net getName]]
  }
}

# Detailed routing in which the given nets are routed first and give way last
proc route_nets_first {nets args} {
  detailed_route {*}$args -first_nets [lmap net $nets {$net getName}]
}

# Clock tree with a bound on skew, which the layout tool otherwise spends on
# setup slack
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Parasitics of the routed metal, handed straight to the timer
proc extract_routed {} {
  extract_parasitics -for_timing
}

# Hold repair of the ends that miss the margin, without padding those that
# meet it
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup and hold repair on extracted wires of a routed design, each round
# routed and extracted again
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] -skip_antennas
}

# The same on a top, where it also repairs slew and load with a margin, on
# the nets of ports under case analysis too, and routes a round for any gain,
# which lets it move the clocks of late registers on a narrow miss
proc repair_routed_closing {setup_margin hold_margin slew_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin -case_ports] \
    -all_gains -skip_antennas
}
