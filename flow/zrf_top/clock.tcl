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
clock_tree_synthesis -root_buf $flow(clock_root_buffer) -buf_list $flow(clock_buffers) {*}[flow_hook clock_tree]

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
      }
    }
  }
  if {$leaf eq "NULL"} {
    error "clock: no capture register on [$inst getName] port $port"
  }
  $iterm connect $leaf
  puts [format "CTS: %s/%s joins %s, %.0f um from its nearest capture register" \
    [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] [expr {$nearest / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_wire_estimates
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement

save_stage cts
report_stage cts
