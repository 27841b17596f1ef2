# Layout tool commands that OpenROAD lacks, behind procedures the flow calls

# Layer range of single nets, which the router and repairs keep to
proc route_nets_on {nets layers} {
  foreach net $nets {
    set_net_routing -layers [join $layers -] [get_nets [$net getName]]
  }
}

# Clock tree with a bound on skew, which the layout tool otherwise spends on
# setup slack
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}
