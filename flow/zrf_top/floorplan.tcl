open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $flow(place_site)]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc block_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] blocks match $pattern"
  }
  return [lindex $found 0]
}

proc place_block {inst x y orientation} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Every SRAM top edge sits 0.8 um above a multiple of 6.9 um, which routed
# cleanly at the macro pins where other offsets overflowed.
proc sram_bottom {bottom height} {
  set top [expr {$bottom + $height}]
  set top [expr {round(($top - $::flow(sram_top_offset)) / $::flow(sram_top_pitch)) * $::flow(sram_top_pitch) + $::flow(sram_top_offset)}]
  expr {$top - $height}
}

# Hardened blocks go on a grid that keeps their pins on the top's tracks,
# rounded down so that no channel grows past its width.
proc block_grid {axis value} {
  set step [dict get $::flow(block_grid) $axis]
  expr {floor($value / $step + 1e-6) * $step}
}

# die and core
initialize_floorplan -site $flow(place_site) \
  -die_area [list 0 0 $flow(die_width) $flow(die_height)] \
  -core_area [list $flow(core_margin_x) $flow(core_margin_y) [expr {$flow(die_width) - $flow(core_margin_x)}] [expr {$flow(die_height) - $flow(core_margin_y)}]]
make_tracks

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# block sizes from their abstracts
set quads [lmap q {0 1 2 3} { block_instance "u_quad$q" }]
set quad_master [[lindex $quads 0] getMaster]
set quad_width [microns [$quad_master getWidth]]
set quad_height [microns [$quad_master getHeight]]

set offset_table [block_instance "u_offset_table*"]
set offset_length [microns [[$offset_table getMaster] getWidth]]
set offset_depth [microns [[$offset_table getMaster] getHeight]]

set mask_master [[block_instance "u_mask_q0_a*"] getMaster]
set mask_width [microns [$mask_master getWidth]]
set mask_height [microns [$mask_master getHeight]]

# bands from south to north
set b_row_bottom [sram_bottom [expr {$core_bottom + $flow(south_edge_strip)}] $mask_height]
set spine_bottom [expr {$b_row_bottom + $mask_height}]
set quad_bottom [block_grid y [expr {$spine_bottom + $flow(spine_strip)}]]
set quad_top [expr {$quad_bottom + $quad_height}]
set a_row_bottom [sram_bottom [expr {$quad_top + $flow(north_strip)}] $mask_height]
set north_edge_strip [expr {$core_top - $a_row_bottom - $mask_height}]
if {$north_edge_strip < $flow(north_edge_strip_min)} {
  error "floorplan: the north edge strip is [format %.1f $north_edge_strip] um, the die must grow"
}

# columns from west to east
set offset_left [expr {$core_left + $flow(west_strip)}]
set quad_left [block_grid x [expr {$offset_left + $offset_depth + $flow(channel_width)}]]
set quad_pitch [block_grid x [expr {$quad_width + $flow(channel_width)}]]
set east_strip [expr {$core_right - $quad_left - 3 * $quad_pitch - $quad_width}]
if {$east_strip < $flow(east_strip_min)} {
  error "floorplan: the east strip is [format %.1f $east_strip] um, the die must grow"
}

# quads west to east
foreach quad $quads q {0 1 2 3} {
  place_block $quad [expr {$quad_left + $q * $quad_pitch}] $quad_bottom R0
}

# The offset table is turned clockwise, so that port 1 faces east with its
# address pins at the south-west corner by the track input, and port 0 faces
# north and west. It stands on the spine strip and covers the west end of the
# quad row, which keeps logic there off the few tracks that cross the row.
set offset_bottom [sram_bottom $spine_bottom $offset_length]
place_block $offset_table $offset_left $offset_bottom R270

# mask pairs above and below their quads
for {set q 0} {$q < 4} {incr q} {
  set x [expr {$quad_left + $q * $quad_pitch + ($quad_width - $mask_width) / 2}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_block [block_instance "u_mask_q${q}_a*"] $x $a_row_bottom R0
  place_block [block_instance "u_mask_q${q}_b*"] $x $b_row_bottom MX
}

# An SRAM that ends within a tap distance of a core edge is pushed flush
# with it, because rows shorter than that get no taps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getMaster] eq $quad_master} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  if {$x - $core_left < $flow(flush_distance)} {
    set x $core_left
  }
  if {$core_right - [microns [$box xMax]] < $flow(flush_distance)} {
    set x [expr {$core_right - [microns [$box getDX]]}]
  }
  if {$y - $core_bottom < $flow(flush_distance)} {
    set y $core_bottom
  }
  if {$core_top - [microns [$box yMax]] < $flow(flush_distance)} {
    set y [expr {$core_top - [microns [$box getDY]]}]
  }
  if {$x != [microns [$box xMin]] || $y != [microns [$box yMin]]} {
    place_block $inst $x $y [$inst getOrient]
  }
}

# Soft blockages keep logic out of the quad channels, the channel beside the
# offset table and the middle of each gap between two SRAMs of a row, which
# the wires between the spine and the north strips cross. The collars keep
# their reach at the macro corners, and the table's port 1 capture registers
# keep the strip along its east edge.
set table_east [expr {[microns [[$offset_table getBBox] xMax]] + $flow(macro_halo) + $flow(capture_reach)}]
if {$table_east < $quad_left} {
  create_blockage -soft -region [list $table_east $quad_bottom $quad_left $quad_top]
}
for {set q 0} {$q < 3} {incr q} {
  set x [expr {$quad_left + $q * $quad_pitch + $quad_width}]
  create_blockage -soft -region [list $x $quad_bottom [expr {$x + $flow(channel_width)}] $quad_top]
  foreach half {a b} {
    set west [[block_instance "u_mask_q${q}_${half}*"] getBBox]
    set east [[block_instance "u_mask_q[expr {$q + 1}]_${half}*"] getBBox]
    set x0 [expr {[microns [$west xMax]] + $flow(collar_reach)}]
    set x1 [expr {[microns [$east xMin]] - $flow(collar_reach)}]
    if {$x1 > $x0} {
      create_blockage -soft -region [list $x0 [microns [$west yMin]] $x1 [microns [$west yMax]]]
    }
  }
}

cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# pins
proc on_track {layer position} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$layer eq $::flow(horizontal_pin_layer)} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($position * $::dbu - $origin) / $step)}]
  microns [expr {$origin + $track * $step}]
}

proc place_pin_row {names edge from} {
  set position $from
  foreach name $names {
    if {$edge in {west east}} {
      set layer $::flow(horizontal_pin_layer)
      set size $::flow(horizontal_pin_size)
      set location [list [expr {$edge eq "west" ? 0 : $::flow(die_width)}] [on_track $layer $position]]
    } else {
      set layer $::flow(vertical_pin_layer)
      set size $::flow(vertical_pin_size)
      set location [list [on_track $layer $position] [expr {$edge eq "south" ? 0 : $::flow(die_height)}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $::flow(pin_spacing)}]
  }
  return $position
}

proc port_bits {pattern} {
  set names [lmap term [$::block getBTerms] { $term getName }]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

# tracks enter by the offset table's port 1 corner, hits above them by the spine
set next [expr {max($offset_bottom, $spine_bottom) + $flow(pin_edge_clearance)}]
set next [place_pin_row [concat [port_bits trk_valid] [port_bits trk_data*]] west $next]
set next [place_pin_row [concat [port_bits hit_sof] [port_bits hit_data*]] west [expr {$next + 4 * $flow(pin_spacing)}]]
place_pin_row [list core_rst_n] west [expr {$next + 4 * $flow(pin_spacing)}]

# results leave the merge at the east end of the spine
place_pin_row [concat [port_bits res_valid] [port_bits res_data*]] east [expr {$spine_bottom + $flow(pin_edge_clearance)}]

# The AHB port stands over the middle gap of the A row, so that the
# registers and the BIST controller reach all nine collars and the sequencer
# through the middle channels.
set ahb_pins [concat [port_bits ahb_hsel] [port_bits ahb_htrans*] [port_bits ahb_hwrite] [port_bits ahb_hsize*] \
  [port_bits ahb_haddr*] [port_bits ahb_hready] [port_bits ahb_hwdata*] fab_rst_n fab_clk \
  [port_bits ahb_hreadyout] [port_bits ahb_hresp] [port_bits ahb_hrdata*]]
set west [[block_instance "u_mask_q1_a*"] getBBox]
set east [[block_instance "u_mask_q2_a*"] getBBox]
set middle [expr {([microns [$west xMax]] + [microns [$east xMin]]) / 2}]
place_pin_row $ahb_pins north [expr {$middle - $flow(pin_spacing) * ([llength $ahb_pins] - 1) / 2}]

# Test controls and the top's own chains go west of the first B macro, and
# each quad's chains into the gap east of its own B macro. The core and scan
# clocks join quad 1's chains in the middle gap, under the spine, where the
# core tree starts.
proc gap_pins {pins left right} {
  set width [expr {$::flow(pin_spacing) * ([llength $pins] - 1)}]
  place_pin_row $pins south [expr {($left + $right - $width) / 2}]
}
set gap_left [list $core_left]
set gap_right {}
for {set q 0} {$q < 4} {incr q} {
  set box [[block_instance "u_mask_q${q}_b*"] getBBox]
  lappend gap_right [microns [$box xMin]]
  lappend gap_left [microns [$box xMax]]
}
lappend gap_right $core_right

set pins [list test_mode scan_en]
set chains [llength [port_bits scan_in*]]
set quad_chains [llength [lsearch -all -glob [lmap term [$quad_master getMTerms] { $term getName }] scan_in*]]
for {set chain [expr {4 * $quad_chains}]} {$chain < $chains} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
gap_pins $pins [lindex $gap_left 0] [lindex $gap_right 0]
for {set q 0} {$q < 4} {incr q} {
  set pins [expr {$q == $flow(clock_pin_gap) ? {core_clk scan_clk} : {}}]
  for {set chain [expr {$q * $quad_chains}]} {$chain < ($q + 1) * $quad_chains} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  gap_pins $pins [lindex $gap_left [expr {$q + 1}]] [lindex $gap_right [expr {$q + 1}]]
}

# The clock muxes at the tree roots stand beside their clock pins, so that
# the tree starts at the edge and no pin wire runs ahead of it.
foreach {mux pin} {u_core_clock_mux core_clk u_fab_clock_mux fab_clk} {
  set cell [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "$mux*"] 0]
  set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set x [microns [$pin_box xMin]]
  if {[$pin_box yMin] == 0} {
    set y [expr {$core_bottom + $flow(pin_edge_clearance)}]
  } else {
    set y [expr {$core_top - $flow(pin_edge_clearance)}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [microns [$box yMin]] && $y < [microns [$box yMax]] && $x >= [microns [$box xMin]] && $x < [microns [$box xMax]]} {
      set x [expr {[microns [$box xMin]] + round(($x - [microns [$box xMin]]) / $site_width) * $site_width}]
      place_inst -name $cell -location [list $x [microns [$box yMin]]] -orientation [$row getOrient] -status FIRM
      [$block findInst $cell] setDoNotTouch 1
      break
    }
  }
}

# scan_clk reaches the fabric mux at the north edge through clock buffers up
# the middle gap and the channel between u_quad1 and u_quad2, at most a span
# apart, so that repair never buffers that clock as data. They are the first
# part of the fabric tree's delay in shift mode and are named as such.
proc place_near {inst x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set x0 [microns [$box xMin]]
    set x1 [expr {[microns [$box xMax]] - [microns [[$inst getMaster] getWidth]]}]
    if {$x1 < $x0} {
      continue
    }
    set at [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($at - $x) + abs([microns [$box yMin]] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $at]
    }
  }
  lassign $best distance row at
  set x0 [microns [[$row getBBox] xMin]]
  set at [expr {$x0 + round(($at - $x0) / $::site_width) * $::site_width}]
  place_inst -name [$inst getName] -location [list $at [microns [[$row getBBox] yMin]]] -orientation [$row getOrient] -status FIRM
}

set fabric_mux [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "u_fab_clock_mux*"] 0]
set fabric_input [[$block findInst $fabric_mux] findITerm A1]
set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set from [list [microns [$scan_pin xCenter]] [microns [$scan_pin yMax]]]
lassign [$fabric_input getAvgXY] found x y
set to [list [microns $x] [microns $y]]
set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
set stages [expr {int(ceil($length / $flow(scan_path_span))) - 1}]
set feed [$fabric_input getNet]
[$block findInst $fabric_mux] setDoNotTouch 0
$fabric_input disconnect
for {set stage 1} {$stage <= $stages} {incr stage} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $flow(scan_path_buffer)] scan_fabric_delay_path_$stage]
  set fraction [expr {double($stage) / ($stages + 1)}]
  place_near $inst [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
    [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
  [$inst findITerm A] connect $feed
  set feed [odb::dbNet_create $block scan_fabric_path_$stage]
  $feed setSigType CLOCK
  [$inst findITerm X] connect $feed
  $inst setDoNotTouch 1
}
$fabric_input connect $feed
[$block findInst $fabric_mux] setDoNotTouch 1
puts "FLOORPLAN: $stages clock buffers carry scan_clk [format %.0f $length] um to the fabric mux"

# release bits, kept for a change of the ID in metal
foreach {part master} {u_tie sky130_fd_sc_hd__conb_1 u_gate sky130_fd_sc_hd__a21o_1} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match "u_regs.g_release*.u_bit.$part" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend kept $inst
    }
  }
  if {[llength $kept] != $flow(release_bits)} {
    error "floorplan: [llength $kept] release cells $part of $master, wanted $flow(release_bits)"
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell) -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# scan flops
source flow/lib/scan.tcl
scan_swap

# The constraints are read once the scan swap has made the flops anew.
read_constraints

# Each SRAM's collar muxes and BIST registers, and its capture registers,
# are held by regions beside the pins they serve. They follow the scan swap,
# which makes the flops anew.
proc macro_pins {inst patterns} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

proc pin_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# the collar cells of some macro inputs: each pin's mux and the BIST register on its A1 input
proc collar_cells {iterms} {
  set cells {}
  foreach iterm $iterms {
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set mux [$driver getInst]
      lappend cells $mux
      set select [$mux findITerm A1]
      if {$select ne "NULL" && [$select getNet] ne "NULL"} {
        foreach source [[$select getNet] getITerms] {
          if {[$source isOutputSignal] && [[$source getInst] findITerm CLK] ne "NULL"} {
            lappend cells [$source getInst]
          }
        }
      }
    }
  }
  lsort -unique $cells
}

proc capture_cells {iterms} {
  set cells {}
  foreach iterm $iterms {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend cells [$load getInst]
      }
    }
  }
  lsort -unique $cells
}

proc hold_beside {name box cells} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, $::core_left)}]
  set y0 [expr {max($y0, $::core_bottom)}]
  set x1 [expr {min($x1, $::core_right)}]
  set y1 [expr {min($y1, $::core_top)}]
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  foreach cell $cells {
    $region addInst $cell
  }
}

# Each pair of neighbouring read data pins holds its capture registers in a
# region of its own, from the macro's halo outwards and along the edge halfway
# to the next pair. One region for a whole port let the placer slide the
# registers to one end of a long edge, past the 27.6 fF that the pins drive.
proc hold_captures {name inst iterms} {
  set macro [$inst getBBox]
  set left [microns [$macro xMin]]
  set bottom [microns [$macro yMin]]
  set right [microns [$macro xMax]]
  set top [microns [$macro yMax]]
  set halo $::flow(macro_halo)
  set depth $::flow(capture_reach)

  set edges {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set distances [list west [expr {$x - $left}] east [expr {$right - $x}] south [expr {$y - $bottom}] north [expr {$top - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict lappend edges $edge [list [expr {$edge in {west east} ? $y : $x}] $iterm]
  }

  set index 0
  dict for {edge pins} $edges {
    set pins [lsort -real -index 0 $pins]
    set groups {}
    for {set i 0} {$i < [llength $pins]} {incr i $::flow(capture_group)} {
      lappend groups [lrange $pins $i [expr {$i + $::flow(capture_group) - 1}]]
    }
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      set first [lindex $group 0 0]
      set last [lindex $group end 0]
      if {$g == 0} {
        set low [expr {$first - $::flow(capture_pad)}]
      } else {
        set low [expr {([lindex $groups [expr {$g - 1}] end 0] + $first) / 2}]
      }
      if {$g == [llength $groups] - 1} {
        set high [expr {$last + $::flow(capture_pad)}]
      } else {
        set high [expr {($last + [lindex $groups [expr {$g + 1}] 0 0]) / 2}]
      }
      switch $edge {
        west { set box [list [expr {$left - $halo - $depth}] $low [expr {$left - $halo}] $high] }
        east { set box [list [expr {$right + $halo}] $low [expr {$right + $halo + $depth}] $high] }
        south { set box [list $low [expr {$bottom - $halo - $depth}] $high [expr {$bottom - $halo}]] }
        north { set box [list $low [expr {$top + $halo}] $high [expr {$top + $halo + $depth}]] }
      }
      hold_beside "$name.capture_$index" $box [capture_cells [lmap pin $group { lindex $pin 1 }]]
      incr index
    }
  }
}

proc grow {box reach} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flow(srams)} {
    continue
  }
  set name [$inst getName]
  set macro [$inst getBBox]

  # Port 1 stands at the macro corner nearest its address pins, since those
  # lie on two or three edges of the macro. A pin far from that corner gets
  # its mux and BIST register at its own corner.
  set port1 [macro_pins $inst {addr1* csb1}]
  set corners {}
  foreach iterm $port1 {
    lassign [$iterm getAvgXY] found x y
    set corner_x [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] : [$macro xMax]}]
    set corner_y [expr {$y - [$macro yMin] < [$macro yMax] - $y ? [$macro yMin] : [$macro yMax]}]
    dict lappend corners [list [microns $corner_x] [microns $corner_y]] $iterm
  }
  set index 0
  dict for {corner iterms} $corners {
    lassign $corner corner_x corner_y
    hold_beside "$name.port1_$index" [grow [list $corner_x $corner_y $corner_x $corner_y] $flow(collar_reach)] \
      [collar_cells $iterms]
    incr index
  }

  # port 0 along its pins
  set port0 [macro_pins $inst {addr0* csb0 web0 wmask0* din0*}]
  hold_beside "$name.port0" [grow [pin_box $port0] $flow(collar_reach)] [collar_cells $port0]

  # capture registers beside their read data pins
  hold_captures $name $inst [macro_pins $inst dout*]

  # Repair must neither rebuild a collar mux nor put a cell between a read
  # data pin and its capture register. It may buffer a collar output.
  foreach iterm [concat $port0 $port1] {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] setDoNotTouch 1
      }
    }
  }
  foreach iterm [macro_pins $inst dout*] {
    [$iterm getNet] setDoNotTouch 1
  }
}

source flow/zrf_top/grid.tcl

save_stage floorplan
report_stage floorplan
source flow/zrf_top/utilization.tcl
