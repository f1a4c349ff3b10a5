#!/usr/bin/env tclsh

proc usage {} {
  puts stderr "usage: bist_register_map.tcl -interface FILE -specification FILE -out FILE"
  exit 2
}

proc fail {message} {
  puts stderr "bist register map: $message"
  exit 1
}

proc read_lines {name} {
  if {![file isfile $name]} {
    fail "missing $name"
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  split $text \n
}

# heading levels in the order the documents use them
set levels {= - ~}

proc heading_level {lines index} {
  set title [lindex $lines $index]
  set underline [lindex $lines [expr {$index + 1}]]
  if {[string trim $title] eq "" || ![regexp {^([=~-])\1*$} $underline -> mark]} {
    return -1
  }
  if {[string length $underline] < [string length [string trim $title]]} {
    return -1
  }
  lsearch $::levels $mark
}

# lines of a section, its heading included, up to the next heading of the same or a higher level
proc section {lines title file} {
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[lindex $lines $index] eq $title && [heading_level $lines $index] >= 0} {
      set level [heading_level $lines $index]
      for {set end [expr {$index + 2}]} {$end < [llength $lines] - 1} {incr end} {
        set other [heading_level $lines $end]
        if {$other >= 0 && $other <= $level} {
          break
        }
      }
      if {$end == [llength $lines] - 1} {
        set end [llength $lines]
      }
      return [lrange $lines $index [expr {$end - 1}]]
    }
  }
  fail "$file has no section $title"
}

proc body {lines} {
  lrange $lines 2 end
}

proc text_of {lines} {
  string trim [join $lines \n]
}

# the first simple table of some lines, from its top border to its bottom one
proc simple_table {lines what} {
  set borders [lsearch -all -regexp $lines {^=+( +=+)+ *$}]
  if {[llength $borders] < 3} {
    fail "no table of $what"
  }
  lrange $lines [lindex $borders 0] [lindex $borders 2]
}

# the first list table of some lines: its directive and options, and its rows
proc list_table {lines what} {
  set start [lsearch -exact $lines {.. list-table::}]
  if {$start < 0} {
    fail "no list table of $what"
  }
  set head {}
  set rows {}
  set row {}
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$index > $start && $line ne "" && ![string match {   *} $line]} {
      break
    }
    if {[string match {   \* - *} $line]} {
      if {$row ne ""} {
        lappend rows $row
      }
      set row [list $line]
    } elseif {$row ne ""} {
      if {$line ne ""} {
        lappend row $line
      }
    } elseif {$line ne "" || [llength $head] > 0} {
      lappend head $line
    }
  }
  if {$row ne ""} {
    lappend rows $row
  }
  if {[llength $rows] < 2} {
    fail "the list table of $what has no rows"
  }
  list [string trimright [join $head \n]] $rows
}

# first cell of a list table row, on one line
proc first_cell {row} {
  set cell {}
  foreach line $row {
    if {[string match {     - *} $line]} {
      break
    }
    lappend cell [string trim [string trimleft [string trim $line] {*-}]]
  }
  join $cell " "
}

proc rows_on {table pattern what} {
  lassign $table head rows
  set found {}
  foreach row $rows {
    if {[regexp $pattern [first_cell $row]]} {
      lappend found $row
    }
  }
  if {[llength $found] == 0} {
    fail "no row of $what matches $pattern"
  }
  set text $head
  append text \n\n
  append text [join [lmap row [concat [list [lindex $rows 0]] $found] { join $row \n }] \n]
  return $text
}

proc paragraphs_with {lines pattern what} {
  set found {}
  set paragraph {}
  foreach line [concat $lines {{}}] {
    if {[string trim $line] eq ""} {
      if {[regexp $pattern [join $paragraph " "]]} {
        lappend found [join $paragraph \n]
      }
      set paragraph {}
    } else {
      lappend paragraph $line
    }
  }
  if {[llength $found] == 0} {
    fail "no paragraph of $what mentions $pattern"
  }
  join $found \n\n
}

# arguments
if {[llength $argv] != 6} {
  usage
}
foreach {option value} $argv {
  if {$option ni {-interface -specification -out}} {
    usage
  }
  set options($option) $value
}
set interface [read_lines $options(-interface)]
set specification [read_lines $options(-specification)]

# register space in the address map
set address_map [simple_table [body [section $interface "Address map" $options(-interface)]] "the address map"]
if {[lsearch -regexp $address_map {^0x\S+\s+registers\s}] < 0} {
  fail "the address map has no row for the registers"
}

# registers, their fields and reset values, and the macro order
set registers [section $interface Registers $options(-interface)]
lassign [list_table $registers "the registers"] head rows
set header [join [lindex $rows 0] " "]
foreach column {offset name access fields {after reset}} {
  if {![string match "*- $column*" $header]} {
    fail "the register table has no column $column"
  }
}
foreach {register fields} {
  CTRL RUN
  STATUS {IDLE BIST_BUSY BIST_DONE BIST_FAIL}
  BIST_CTRL START
  BIST_RESULT {}
  BIST_ADDR_i {}
} {
  set row [lsearch -inline -regexp [lmap row $rows { join $row " " }] "- ${register}( |\$)"]
  if {$row eq ""} {
    fail "the register table has no row $register"
  }
  if {![regexp {^\s*\* - (0x[0-9A-Fa-f]+)} $row]} {
    fail "the register table gives $register no offset"
  }
  foreach field $fields {
    if {![string match "*\] $field*" $row]} {
      fail "the register table gives $register no field $field"
    }
  }
}
set macros [simple_table [body [section $registers "BIST macros" $options(-interface)]] "the BIST macros"]
for {set macro 0} {$macro < 9} {incr macro} {
  if {[lsearch -regexp $macros "^$macro +``u_\\S+`` "] < 0} {
    fail "the BIST macro table has no macro $macro"
  }
}

# access rules of a run
set responses [list_table [body [section $interface Responses $options(-interface)]] "the responses"]
set meetings [list_table [body [section $interface "Where requests meet" $options(-interface)]] "the requests that meet"]
set start_rules [rows_on $responses {BIST_CTRL|BIST_BUSY} "the responses"]
if {![string match "*START 1*" $start_rules]} {
  fail "the responses give no rule for a START write"
}
set run_rules [rows_on $meetings {BIST} "the requests that meet"]

# run length and the first failing address
set run [paragraphs_with [body [section $specification "Memory BIST" $options(-specification)]] \
  {BIST_DONE|first failing address} "the specification's Memory BIST"]
foreach pattern {BIST_DONE {first failing address}} {
  if {![regexp $pattern $run]} {
    fail "the specification's Memory BIST says nothing of $pattern"
  }
}

set title "Androsace-ZRF BIST register map"
set out [open $options(-out) w]
puts $out "$title\n[string repeat = [string length $title]]\n"
puts $out "The memory BIST of ``zrf_top`` is started and read over its AHB-Lite port. This text is\
  taken from the interface document (Androsace-ZRF interface, sections Address map, Registers,\
  Responses and Where requests meet) and the specification (Androsace-ZRF specification, section\
  Memory BIST).\n"
puts $out "Register space\n--------------\n"
puts $out "[join $address_map \n]\n"
puts $out "[text_of $registers]\n"
puts $out "Access rules\n------------\n"
puts $out "$start_rules\n"
puts $out "$run_rules\n"
puts $out "Run and first failing address\n-----------------------------\n"
puts $out $run
close $out
puts "bist register map: written to $options(-out)"
