source flow/lib/flow.tcl
source flow/zrf_top/setup.tcl

# A metal-only change of the release in the ID register. Each release bit is
# the tie output that its gate takes on A2, so a bit changes by moving that
# connection from one output of its own tie cell to the other. No cell moves.
read_db $::env(BASE_DB)
read_libraries
set_cut_resistance
set clock_tree_built 1
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
foreach {layer adjustment} $flow(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set release [expr {($::env(MAJOR) << 8) | $::env(MINOR)}]

global_route -start_incremental
set changed {}
for {set bit 0} {$bit < 16} {incr bit} {
  set prefix [string map {[ \\[ ] \\]} "u_regs.g_release\[$bit\].u_bit"]
  set gate [$block findInst $prefix.u_gate]
  set tie [$block findInst $prefix.u_tie]
  if {$gate eq "NULL" || $tie eq "NULL"} {
    error "RELEASE: no tie cell and gate for bit $bit"
  }
  set input [$gate findITerm A2]
  set output [$tie findITerm [expr {(($release >> $bit) & 1) ? "HI" : "LO"}]]
  if {[$input getNet] eq [$output getNet]} {
    continue
  }
  set old [$input getNet]
  $input disconnect
  $input connect [$output getNet]
  foreach net [list $old [$output getNet]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend changed $bit
}
puts "RELEASE: bits [join $changed ,] moved to the other tie output for release $::env(MAJOR).$::env(MINOR)"

global_route -end_incremental
lassign [split $flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(reports)/release_drc.rpt -verbose 1 {*}[flow_hook detail_route]

save_stage finish
write_verilog -remove_cells $flow(fill_cells) [stage_file finish v]
puts "RELEASE: [drc_count $flow(reports)/release_drc.rpt] router violations"
