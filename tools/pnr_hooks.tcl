# Options of laypnr's own that the flow's OpenROAD scripts take through hooks

# The tree builder spends skew on timing unless -max_skew bounds it.
proc hook_cts_options {} {
  return [list -max_skew $::clock_max_skew]
}

# OpenROAD sets routing layers only for all clock nets at once, and the core_clk trunk wants
# its own.
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
