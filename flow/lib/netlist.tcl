source flow/lib/flow.tcl
source flow/$flow(design)/setup.tcl

set stage $::env(NETLIST_STAGE)
read_db [stage_file $stage odb]
write_verilog -remove_cells $flow(fill_cells) [stage_file $stage v]
puts "NETLIST: [stage_file $stage v] from [stage_file $stage odb]"
