set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set quad_netlist $::env(QUAD_NETLIST)
set top_spef $::env(TOP_SPEF)
set quad_spef $::env(QUAD_SPEF)

# the top's constraints of this mode, as the flow names them
interp create settings
settings eval [list set flow(design) zrf_top]
settings eval [list set flow(dir) $::env(FLOW_BUILD)/zrf_top]
settings eval [list source flow/zrf_top/setup.tcl]
set modes [settings eval {set flow(modes)}]
if {![dict exists $modes $mode]} {
  puts "flow/zrf_top/setup.tcl has no mode $mode"
  exit 1
}
set sdc [dict get $modes $mode]
interp delete settings

# The quad's abstract is left out, so that its instances link to the quad's netlist.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $quad_netlist
read_verilog $top_netlist
link_design -hier zrf_top

read_spef $top_spef
set quads [lsort [lsearch -all -inline -regexp [lmap cell [get_cells u_quad*] { get_full_name $cell }] {^u_quad[0-9]+$}]]
if {[llength $quads] != 4} {
  puts "the top has [llength $quads] quads"
  exit 1
}
foreach quad $quads {
  read_spef -path $quad $quad_spef
}

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "FLAT $mode $corner: $sdc, [llength [get_cells -hierarchical *]] instances"
report_parasitic_annotation
