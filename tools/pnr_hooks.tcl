# Router options beyond OpenROAD's

# Bound the clock tree's skew and sink slew, which the tree builder else trades for data path slack
proc tool_options_clock_tree_synthesis {} {
  return [list -max_skew $::cts_max_skew -max_sink_slew $::cts_max_sink_slew]
}

# Keep a net to the given layers
proc tool_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# laypnr's repair also cures nets that switching neighbours could throw, where it needs no sign-off
# aim to do so: resets, inputs of hardened blocks and wires over them. No limit of the specification
# and no check of the sign-off asks for it. At the top of release 1.1 it gave 12,236 buffers in 11,832
# nets at global routing (RSZ-9972, 12,699 nets into or over blocks), most of the 10,982 slew, load and
# length repair buffers that the routed top kept. The setting is kept in the design database.
proc tool_design_settings {} {
  set_signoff_parts -noise_cures 0
}

# Keep the design, its wiring and global routes in memory under a name, and go back to it
proc tool_keep_design {name} {
  save_snapshot -replace $name
}

proc tool_restore_design {name} {
  restore_snapshot $name
}
