# laypnr's tree builder spends skew on data paths unless a limit bounds it, and sign-off holds the port
# registers to 2% of the period from their mean arrival.
proc hook_clock_tree {} {
  set period [get_property [lindex [all_clocks] 0] period]
  return [list -max_skew [expr {0.02 * $period}]]
}

# laypnr keeps chosen nets to a range of layers through every later stage
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# laypnr routes a net within a length, first among the nets and giving way last
proc hook_net_length {net microns} {
  set_net_routing -max_length $microns $net
}
