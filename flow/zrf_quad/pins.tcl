# The lower half of each half ring comes from the spine block under the west channel and the upper half from
# the one under the east channel, so each half of a ring bus enters the south edge nearest its block. The
# results leave at the east end of the south edge, straight into the spine, because the channels between the
# quads have no room for them beside the wires that cross the quad row.
proc place_block_pins {} {
  set west_ring {}
  set east_ring {}
  set south {}
  set north {}
  set results {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    lassign [split $name {[]}] bus bit
    if {[regexp {^ring_sl[0-3]$} $bus]} {
      if {$bit < [llength [get_ports $bus\[*\]]] / 2} {
        lappend west_ring $name
      } else {
        lappend east_ring $name
      }
    } elseif {[string match res_* $bus]} {
      lappend results $name
    } elseif {$bus eq "mask_data" && $bit < 64} {
      lappend north $name
    } else {
      lappend south $name
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $unit}]

  # The results take the east end of the south edge, with a few spare slots, and the other groups share the
  # rest of it by their pin counts, from west to east. A slot is two tracks of the vertical pin layer.
  set layer [[ord::get_db_tech] findLayer $::flow(vertical_pin_layer)]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] origin count step
  set slot [expr {2.0 * $step / $unit}]
  set result_start [expr {$width - $slot * ([llength $results] + $::flow(spare_result_slots))}]
  set groups [list $west_ring $south $east_ring]
  set total [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
  set start 0.0
  foreach group $groups {
    set end [expr {$start + $result_start * [llength $group] / $total}]
    set_io_pin_constraint -pin_names $group -region bottom:[format %.2f $start]-[format %.2f $end]
    set start $end
  }
  set_io_pin_constraint -pin_names $results -region bottom:[format %.2f $result_start]-[format %.2f $width]
  set third [expr {$width / 3.0}]
  set_io_pin_constraint -pin_names $north -region top:[format %.2f $third]-[format %.2f [expr {2 * $third}]]
  place_pins -hor_layers $::flow(horizontal_pin_layer) -ver_layers $::flow(vertical_pin_layer)
}
