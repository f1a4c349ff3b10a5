# the lower half of each half ring comes from the spine block under the west channel and the upper half from
# the one under the east channel, so each half of a ring bus enters the south edge nearest its block.
proc place_block_pins {} {
  set west_ring {}
  set east_ring {}
  set south {}
  set north {}
  set east {}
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
      lappend east $name
    } elseif {$bus eq "mask_data" && $bit < 64} {
      lappend north $name
    } else {
      lappend south $name
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / $unit}]
  set height [expr {[$die dy] / $unit}]
  set third [expr {floor($width / 3.0)}]
  set_io_pin_constraint -pin_names $west_ring -region bottom:0-$third
  set_io_pin_constraint -pin_names $south -region bottom:$third-[expr {2 * $third}]
  set_io_pin_constraint -pin_names $east_ring -region bottom:[expr {2 * $third}]-[expr {floor($width)}]
  set_io_pin_constraint -pin_names $north -region top:$third-[expr {2 * $third}]

  # results leave near the south end of the east edge, towards the spine
  set_io_pin_constraint -pin_names $east -region right:0-[expr {floor($height / 4.0)}]
  place_pins -hor_layers $::flow(horizontal_pin_layer) -ver_layers $::flow(vertical_pin_layer)
}
