# The top's utilization counts, as the floorplan does, every instance over
# the core: cells and taps, the SRAMs and the quads' outlines. Fill is left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [dict create cells 0.0 taps 0.0 srams 0.0 quads 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "zrf_quad"} {
    dict set area quads [expr {[dict get $area quads] + $size}]
  } elseif {[$master isBlock]} {
    dict set area srams [expr {[dict get $area srams] + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [tcl::mathop::+ {*}[dict values $area]]
puts [format "UTILIZATION: %.1f%% of a %.0f um2 core: cells %.0f, taps %.0f, SRAMs %.0f, quads %.0f um2" \
  [expr {100.0 * $used / $core_area}] $core_area {*}[dict values $area]]
