set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net $flow(power_net) -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net $flow(ground_net) -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $flow(power_net) -ground $flow(ground_net)

# The turned offset table has its met4 supply stripes along its north and
# south edges, parallel to the met5 straps, so a met5 strap of the stripe's
# width is laid on each of them and runs the full die like the others.
set table [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "u_offset_table*"] 0]
set table_straps {}
foreach iterm [[$block findInst $table] getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
      lappend table_straps [list [[$iterm getNet] getName] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# The regular straps keep twice the met5 spacing from the table's own, since
# the grid generator drops a strap that comes closer to another.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set keep_out [expr {$flow(strap_width) / 2 + 2 * $flow(met5_spacing)}]
set strap_offset {}
for {set offset 0.0} {$offset < $flow(strap_pitch) / 2} {set offset [expr {$offset + 0.1}]} {
  set clear 1
  for {set y [expr {$core_bottom + $offset}]} {$y < $flow(die_height)} {set y [expr {$y + $flow(strap_pitch) / 2}]} {
    foreach strap $table_straps {
      lassign $strap net low high
      if {$y > $low - $keep_out && $y < $high + $keep_out} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  error "grid: no met5 strap offset clears the offset table's stripes"
}

# Each met5 strap is fed at both ends, so its worst drop is I*R/8 at the
# middle. A strap of width w serving a band of pitch p across the die width L
# carries J*p*L and drops J*Rs*L^2*p/(8*w). The top's 2.0% share of 1.60 V
# (32 mV), with Rs = 0.0285 ohm/sq, gives p <= 35*w up to about 200 mW over
# the die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $flow(met4_width) -pitch $flow(met4_pitch) -offset [expr {$flow(met4_pitch) / 2}]
add_pdn_stripe -grid core -layer met5 -width $flow(strap_width) -pitch $flow(strap_pitch) \
  -offset $strap_offset -extend_to_boundary
foreach {lower upper} [lsort -real -index 1 $table_straps] {
  lassign $lower net low high
  set first [expr {$net eq $flow(power_net) ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core -layer met5 -width [expr {$high - $low}] -starts_with $first \
    -offset [expr {($low + $high) / 2 - $core_bottom}] -spacing [expr {[lindex $upper 1] - $high}] \
    -pitch $flow(die_height) -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# mask tables and quads, their met4 supply pins under the met5 straps
set upright {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$inst getName] ne $table} {
    lappend upright [$master getName]
  }
}
define_pdn_grid -name upright -voltage_domains CORE -macro -cells [lsort -unique $upright] \
  -halo [list $flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)] -grid_over_boundary
add_pdn_connect -grid upright -layers {met4 met5}

define_pdn_grid -name turned -voltage_domains CORE -macro -instances $table \
  -halo [list $flow(macro_halo) $flow(macro_halo) $flow(macro_halo) $flow(macro_halo)] -grid_over_boundary
add_pdn_connect -grid turned -layers {met4 met5}

pdngen
