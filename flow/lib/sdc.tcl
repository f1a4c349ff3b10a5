source flow/lib/flow.tcl
source flow/$flow(design)/setup.tcl

# The constraints of a mode are written as the final layout reads them at the slow corner, so the
# port budgets that follow the mean clock arrival come out as plain values with their reference pins.
set mode $::env(MODE)
read_db [stage_file finish odb]
read_libraries slow
set_cut_resistance
set clock_tree_built 1
read_spef $flow(dir)/08_finish_slow.spef
read_constraints [dict get $flow(modes) $mode]
write_sdc -digits 4 $::env(SDC_OUT)
puts "SDC: $mode written to $::env(SDC_OUT)"
