source flow/lib/flow.tcl
source flow/zrf_top/setup.tcl
# the tool's hooks, as every stage reads them: the route below takes its options from them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# A metal-only change of the release in the ID register. Each release bit is
# the tie output that its gate takes on A2, so a bit changes by moving that
# connection from one output of its tie cell to the other. No cell moves.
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

# Antenna violations of the base, which the change must not add to. The
# report lists each violating net on a line of its own.
proc antenna_nets {file} {
  set source [open $file]
  set nets {}
  foreach line [split [read $source] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      lappend nets $net
    }
  }
  close $source
  lsort -unique $nets
}
check_antennas -report_file $flow(reports)/release_antennas_base.rpt
set base_antennas [antenna_nets $flow(reports)/release_antennas_base.rpt]

# The tie cell is found as the driver of A2, since the split of the tie nets
# gives each gate a tie cell of its own under a new name. Its free output has
# no net and gets one.
global_route -start_incremental
set changed {}
for {set bit 0} {$bit < 16} {incr bit} {
  set gate [$block findInst [string map {[ \\[ ] \\]} "u_regs.g_release\[$bit\].u_bit.u_gate"]]
  if {$gate eq "NULL"} {
    error "RELEASE: no gate for bit $bit"
  }
  set input [$gate findITerm A2]
  set old [$input getNet]
  set drivers {}
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
  }
  set driver [lindex $drivers 0]
  if {[llength $drivers] != 1 || ![string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
    error "RELEASE: A2 of bit $bit is not driven by a tie cell alone"
  }
  set tie [$driver getInst]
  set wanted [expr {(($release >> $bit) & 1) ? "HI" : "LO"}]
  if {[[$driver getMTerm] getName] eq $wanted} {
    continue
  }
  # both cells are kept cells, held for the edit alone
  $gate setDoNotTouch 0
  $tie setDoNotTouch 0
  set output [$tie findITerm $wanted]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "release_bit${bit}_$wanted"]
    $output connect $net
  }
  $input disconnect
  $input connect $net
  foreach touched [list $old $net] {
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  # a tie output left without loads loses its net
  if {[llength [$old getITerms]] == 1} {
    [lindex [$old getITerms] 0] disconnect
    odb::dbNet_destroy $old
  }
  $gate setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend changed $bit
}
puts "RELEASE: bits [join $changed ,] moved to the other tie output for release $::env(MAJOR).$::env(MINOR)"

global_route -end_incremental
lassign [split $flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(reports)/release_drc.rpt -verbose 1 {*}[flow_hook detail_route] {*}[flow_hook release_route]

# A change in metal alone may add no diode, so the route makes no antenna cure
# of its own, and the antennas are checked here: a net that breaks the rule
# after the change and did not before stops it.
check_antennas -report_file $flow(reports)/release_antennas.rpt
set added [lmap net [antenna_nets $flow(reports)/release_antennas.rpt] {
  if {$net in $base_antennas} continue
  set net
}]
puts "RELEASE: [llength $base_antennas] nets broke the antenna rule before the change, [llength $added] more after it"
if {[llength $added] > 0} {
  error "RELEASE: the change breaks the antenna rule on [join $added {, }], see $flow(reports)/release_antennas.rpt"
}

save_stage finish
write_verilog -remove_cells $flow(fill_cells) [stage_file finish v]
puts "RELEASE: [drc_count $flow(reports)/release_drc.rpt] router violations"
