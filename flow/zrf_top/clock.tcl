open_stage cts
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

set block [ord::get_db_block]

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers beside them. Their clock pins leave the net for the
# build and later join the leaf net of their own capture registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flow(srams)} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# The quads' insertion delays come from their timing views, and the tree
# balances their clock pins against the top's registers with them.
with_clock_cells {
  clock_tree_synthesis -root_buf $flow(clock_root_buffer) -buf_list $flow(clock_buffers) \
    -sink_clustering_size $flow(clock_cluster_size) -sink_clustering_max_diameter $flow(clock_cluster_diameter) \
    {*}[flow_hook clock_tree]
}

# SRAM clock pins on the leaves of their capture registers
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  lassign [$iterm getAvgXY] found x y
  set leaf NULL
  set nearest {}
  foreach bit [$inst getITerms] {
    if {![string match "dout$port*" [[$bit getMTerm] getName]] || [$bit getNet] eq "NULL"} {
      continue
    }
    foreach load [[$bit getNet] getITerms] {
      set capture [$load getInst]
      if {![is_register $capture]} {
        continue
      }
      set clock [$capture findITerm CLK]
      lassign [$clock getAvgXY] found cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set leaf [$clock getNet]
        set capture_x $cx
        set capture_y $cy
      }
    }
  }
  if {$leaf eq "NULL"} {
    error "clock: no capture register on [$inst getName] port $port"
  }
  $iterm connect $leaf

  # A clock buffer beside the capture register drives the wire to the macro,
  # so that the leaf's own registers keep their sharp edge.
  set dbu [$block getDbUnitsPerMicron]
  with_clock_cells {
    insert_buffer -buffer_cell $flow(macro_clock_buffer) -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$capture_x / double($dbu)}] [expr {$capture_y / double($dbu)}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
  }
  puts [format "CTS: %s/%s joins %s, %.0f um from its nearest capture register" \
    [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] [expr {$nearest / $dbu}]]
}

# In shift mode scan_clk reaches the fabric tree, which is short, and the core
# tree, which is long, and the port registers of both are timed against one
# mean arrival. A chain of delay cells in front of the fabric mux's test input
# brings the fabric tree to the core tree's insertion delay. It acts in shift
# mode alone, since test_mode selects that input.
set fabric_mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "u_fab_clock_mux*"] 0]
set mux_pin [[$block findInst $fabric_mux] findITerm A1]
lassign [$mux_pin getAvgXY] found x y
[$block findInst $fabric_mux] setDoNotTouch 0
foreach delay_cell $flow(scan_fabric_delay) {
  set delay [with_clock_cells {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $fabric_mux/A1] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name scan_fabric_delay -net_name scan_fabric_delay
  }]
  [$block findInst [get_full_name $delay]] setDoNotTouch 1
}
[$block findInst $fabric_mux] setDoNotTouch 1
puts "CTS: [join $flow(scan_fabric_delay) {, }] in front of $fabric_mux/A1"

# Port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_wire_estimates
estimate_parasitics -placement
report_clock_skew
source flow/zrf_top/static.tcl
split_tie_nets
repair_static_inputs
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement

save_stage cts
report_stage cts
