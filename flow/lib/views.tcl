set corner $::env(CORNER)
read_db [stage_file finish odb]
read_libraries $corner
set_cut_resistance
set clock_tree_built 1

# the views are timed without the driving cell of the slow library, which would count into every arc.
rename set_driving_cell set_driving_cell_in_views
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_in_views set_driving_cell

extract_corners $flow(dir)/views $corner
write_timing_model -library_name $flow(design)_$corner -cell_name $flow(design) $flow(dir)/$flow(design)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow(dir)/$flow(design).lef
}
