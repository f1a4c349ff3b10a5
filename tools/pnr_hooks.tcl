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

# laypnr's router cures antennas at the end of a route with diodes where metal bridges don't serve; a change in
# metal alone may add none, so the release change routes without the cure and checks antennas itself
proc hook_release_route {} {
  return [list -skip_antennas]
}

# laypnr's repairs weigh cell area against period (1 % of period worth 1.2 % of area far from the target); a
# level whose core has room sets its own rate in flow(repair_area_per_period), and laypnr then also goes on to
# rebuild logic on a near miss
proc hook_open {} {
  if {[info exists ::flow(repair_area_per_period)]} {
    set_opt_config -area_per_period $::flow(repair_area_per_period)
  }
}
