set level $::env(LEVEL)
set check $::env(CHECK)

interp create settings
settings eval [list set flow(design) $level]
settings eval [list set flow(dir) $::env(FLOW_BUILD)/$level]
settings eval {set flow(extra_lefs) {}}
settings eval [list source flow/$level/setup.tcl]
set extra_lefs [settings eval {set flow(extra_lefs)}]
set modes [settings eval {set flow(modes)}]
set liberty {}
if {[settings eval {info exists flow(liberty,slow)}]} {
  set liberty [settings eval {set flow(liberty,slow)}]
}
interp delete settings
puts "MODES [dict keys $modes]"

# each fault under the key that signoff/pending would list it by
proc fault {key text} {
  puts "FAULT $::level:$key $text"
}

foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $extra_lefs] {
  read_lef $lef
}
foreach lib [concat [list $::env(SLOW_LIB)] $liberty] {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$check eq "sdc"} {
  set mode $::env(MODE)
  set clock_tree_built 1
  puts "SDC BEGIN $mode"
  read_sdc [dict get $modes $mode]
  puts "SDC END $mode"
  with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
  }
  set count 0
  regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count

  # The timer lists an input port that drives nothing (ahb_htrans[0], which AHB-Lite needs only to tell
  # NONSEQ from SEQ) as an unconstrained end. Such a port is counted apart, and only after its net has been
  # seen to have no load.
  set unread {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    set term [$block findBTerm $name]
    if {$term eq "NULL" || [$term getIoType] ne "INPUT"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend unread $name
    }
  }
  set count [expr {$count - [llength $unread]}]
  if {[llength $unread] > 0} {
    puts "CHECKED sdc $mode: input ports that drive nothing: $unread"
  }
  if {$count > 0} {
    fault constrained:unconstrained/$mode "$count unconstrained endpoints in $mode"
    puts [string range $text 0 2000]
  }
  puts "CHECKED sdc $mode: $count unconstrained endpoints"
  exit 0
}

# macros: placed, fixed, inside the die, on the manufacturing grid, and apart
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macros:$name "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault macros:$name "$name reaches outside the die"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fault macros:$name "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      set names "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
      fault macros:[[lindex $macros $i] getName] "$names overlap"
    }
  }
}
if {[catch {check_placement} message]} {
  fault placement:legal "check_placement: $message"
}
puts "CHECKED macros: [llength $macros] blocks"

# supplies: every supply pin on a supply net, and every supply net in one piece
set loose 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr loose
      if {[llength $examples] < 5} {
        lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  fault grid:pins "$loose supply pins on no supply net, such as [join $examples {, }]"
}
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName]} message] || $message != 1} {
    fault grid:[$net getName] "check_power_grid on [$net getName]: $message"
  }
}
if {$supplies == 0} {
  fault grid:nets "the layout has no supply net"
}
puts "CHECKED supplies: $supplies nets, $loose loose pins"

# routing: every signal net with two pins or more has wires
if {!$::env(ROUTED)} {
  exit 0
}
set unrouted 0
set examples {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength $examples] < 5} {
      lappend examples [$net getName]
    }
  }
}
if {$unrouted > 0} {
  fault routing:opens "$unrouted of $nets nets have no wires, such as [join $examples {, }]"
}
puts "CHECKED routing: $nets nets, $unrouted without wires"
