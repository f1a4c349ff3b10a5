open_stage floorplan
read_constraints

# scan flops
if {[file exists flow/lib/scan.tcl]} {
  source flow/lib/scan.tcl
  scan_swap
} else {
  puts "FLOORPLAN: ********** flow/lib/scan.tcl is missing: the flops are left without scan **********"
}

# the core is sized from the cell area of the scan netlist, so that the starting utilization counts the
# scan twins as the floorplan tools do.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set unithd [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site [$unithd getWidth]
set row [$unithd getHeight]
set margin_x [expr {round($flow(core_margin_x) * $unit / $site) * $site}]
set margin_y [expr {round($flow(core_margin_y) * $unit / $row) * $row}]
set sites [expr {int(($flow(die_width) * $unit - 2 * $margin_x) / $site)}]
set core_width [expr {$sites * $site}]
set rows [expr {int(ceil([cell_area] * $unit * $unit / $flow(utilization) / ($core_width * $row)))}]
set core_height [expr {$rows * $row}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

proc microns {value} {
  return [expr {double($value) / $::unit}]
}

initialize_floorplan -site unithd \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] [microns [expr {$margin_x + $core_width}]] \
    [microns [expr {$margin_y + $core_height}]]]
make_tracks
puts [format "FLOORPLAN: die %.2f x %.2f um, core %.2f x %.2f um, %d rows of %d sites" \
  [microns $die_width] [microns $die_height] [microns $core_width] [microns $core_height] $rows $sites]

# pins by side
place_block_pins

# well taps
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell)

# power grid
add_global_connection -net $flow(power_net) -pin_pattern {^VPWR$} -power
add_global_connection -net $flow(power_net) -pin_pattern {^VPB$}
add_global_connection -net $flow(ground_net) -pin_pattern {^VGND$} -ground
add_global_connection -net $flow(ground_net) -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name Core -power $flow(power_net) -ground $flow(ground_net)

# the met4 straps are the quad's supply pins, which the top's met5 straps cross and join by vias.
define_pdn_grid -name quad -voltage_domains Core -pins $flow(strap_layer)
add_pdn_stripe -grid quad -layer met1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid quad -layer $flow(strap_layer) -width $flow(strap_width) -pitch $flow(strap_pitch) \
  -offset [expr {$flow(strap_pitch) / 4.0}]
add_pdn_connect -grid quad -layers [list met1 $flow(strap_layer)]
pdngen

save_stage floorplan
report_stage floorplan
