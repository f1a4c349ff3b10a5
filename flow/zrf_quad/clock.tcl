open_stage cts
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# one tree from core_clk, with the ring and mask store gates as branch points
with_clock_cells {
  clock_tree_synthesis -root_buf $flow(clock_root_buffer) -buf_list $flow(clock_buffers) \
    -sink_clustering_enable -sink_clustering_size $flow(clock_cluster_size) \
    -sink_clustering_max_diameter $flow(clock_cluster_diameter) {*}[flow_hook clock_tree]
}
set_propagated_clock [all_clocks]
set clock_tree_built 1
estimate_parasitics -placement
report_clock_skew
detailed_placement

# port budgets count from the mean arrival at the registers, which exists only now.
read_constraints
estimate_parasitics -placement

# timing repair with the tree
repair_timing -setup -setup_margin $flow(setup_margin) -skip_buffer_removal
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
optimize_mirroring
check_placement

save_stage cts
report_stage cts
