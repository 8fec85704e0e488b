# Router options beyond OpenROAD's

# Bound the clock tree's skew and sink slew, which the tree builder else trades for data path slack
proc tool_options_clock_tree_synthesis {} {
  return [list -max_skew $::cts_max_skew -max_sink_slew $::cts_max_sink_slew]
}

# Keep a net to the given layers
proc tool_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
