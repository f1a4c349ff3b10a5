#!/usr/bin/env tclsh

proc usage {} {
  puts stderr "usage: scan_chain_map.tcl -top MODULE -chains FILE -netlist FILE\
    \[-quad_chains FILE -quad_netlist FILE\] -out FILE"
  exit 2
}

proc fail {message} {
  puts stderr "scan chain map: $message"
  exit 1
}

proc read_file {name} {
  if {![file isfile $name]} {
    fail "missing $name"
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc plain {name} {
  string trim [string map {\\ {}} $name]
}

# chain -> {domain {instance ...}} in chain order
proc read_chains {name} {
  set lines [split [read_file $name] \n]
  if {[string trim [lindex $lines 0]] ne "chain\tposition\tinstance\tdomain"} {
    fail "$name does not start with the chain map header"
  }
  set seen [dict create]
  set chains [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      fail "$name line $number has [llength $fields] fields, not 4"
    }
    lassign $fields chain position instance domain
    if {![string is digit -strict $chain] || ![string is digit -strict $position]} {
      fail "$name line $number: chain and position must be numbers"
    }
    if {[dict exists $seen $instance]} {
      fail "$name: $instance stands in chain [dict get $seen $instance] and again in chain $chain"
    }
    dict set seen $instance $chain
    if {[dict exists $chains $chain $position]} {
      fail "$name: chain $chain has position $position twice"
    }
    dict set chains $chain $position [list $instance $domain]
  }
  if {[dict size $chains] == 0} {
    fail "$name lists no chain"
  }

  set ordered [dict create]
  foreach chain [lsort -integer [dict keys $chains]] {
    set positions [dict get $chains $chain]
    set members {}
    set domains {}
    for {set position 0} {$position < [dict size $positions]} {incr position} {
      if {![dict exists $positions $position]} {
        fail "$name: chain $chain has no position $position"
      }
      lassign [dict get $positions $position] instance domain
      lappend members $instance
      lappend domains $domain
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
      fail "$name: chain $chain spans the domains [join $domains {, }]"
    }
    dict set ordered $chain [list [lindex $domains 0] $members]
  }
  return $ordered
}

# A flat netlist as written by the router: ports by name and range, every
# instance with its master and the net on each pin bit, and every net with
# the pins on it.
proc read_netlist {name module} {
  set text [read_file $name]
  set start [string first "module $module " $text]
  if {$start < 0} {
    set start [string first "module $module\(" $text]
  }
  if {$start < 0} {
    fail "$name has no module $module"
  }
  set end [string first "\nendmodule" $text $start]
  set body [string range $text $start $end]

  set ports [dict create]
  set instances [dict create]
  set nets [dict create]
  foreach statement [lrange [split [string map [list ";\n" \x01] $body] \x01] 1 end] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low port]} {
      dict set ports $port [list $direction $high $low]
      continue
    }
    if {[regexp {^(wire|endmodule)} $statement] || $statement eq ""} {
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      fail "$name: assign $target = $source is not read by this script"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
      fail "$name: unparsed statement [string range $statement 0 80]"
    }
    set instance [plain $instance]
    set pins [dict create]
    foreach {all pin value} [regexp -all -inline {\.(\w+)\((\{[^\}]*\}|[^\)]*)\)} $connections] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        # a concatenation lists the highest bit first
        set bits [lmap bit [split [string range $value 1 end-1] ,] { plain $bit }]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          dict set pins "$pin\[$index\]" $bit
          dict lappend nets $bit [list $instance "$pin\[$index\]"]
        }
      } elseif {$value ne ""} {
        set value [plain $value]
        dict set pins $pin $value
        dict lappend nets $value [list $instance $pin]
      }
    }
    dict set instances $instance [list $master $pins]
  }
  dict create ports $ports instances $instances nets $nets
}

proc port_bits {netlist port} {
  set ports [dict get $netlist ports]
  if {![dict exists $ports $port]} {
    return {}
  }
  lassign [dict get $ports $port] direction high low
  if {$high eq ""} {
    return [list $port]
  }
  set bits {}
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Buffers, delay cells, inverters and the scan_en gate ahead of each scan_out
# pass a chain on, since the router's repair puts buffers and inverter pairs on
# the links. Each gives the output pin that a chain input leaves on and whether
# it inverts.
proc passes {master pin} {
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$} $master]} {
    return [expr {$pin eq "A" ? {X 0} : {}}]
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
    return [expr {$pin eq "A" ? {Y 1} : {}}]
  }
  if {[regexp {__and2_\d+$} $master]} {
    return [expr {$pin in {A B} ? {X 0} : {}}]
  }
  return {}
}

# Pins that a net reaches through cells that pass a chain on, and the nets on
# the way, each with an even number of inversions from the start.
proc reach {netlist net} {
  set instances [dict get $netlist instances]
  set nets [dict get $netlist nets]
  set visited [dict create [list $net 0] 1]
  set queue [list [list $net 0]]
  set reached {}
  set pins {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lassign $current name parity
    if {!$parity} {
      lappend reached $name
    }
    if {![dict exists $nets $name]} {
      continue
    }
    foreach connection [dict get $nets $name] {
      lassign $connection instance pin
      lassign [dict get $instances $instance] master connections
      set pass [passes $master $pin]
      if {[llength $pass] == 0} {
        if {!$parity} {
          lappend pins [list $instance $pin]
        }
        continue
      }
      lassign $pass output inverts
      if {[dict exists $connections $output]} {
        set next [list [dict get $connections $output] [expr {$parity ^ $inverts}]]
        if {![dict exists $visited $next]} {
          dict set visited $next 1
          lappend queue $next
        }
      }
    }
  }
  list $reached $pins
}

proc pin_net {netlist instance pin} {
  set pins [lindex [dict get $netlist instances $instance] 1]
  if {![dict exists $pins $pin]} {
    fail "$instance has nothing on pin $pin"
  }
  dict get $pins $pin
}

proc scan_output {netlist from label} {
  lassign [reach $netlist $from] reached
  set outputs [lsearch -all -inline -glob $reached {scan_out\[*\]}]
  if {[llength $outputs] != 1} {
    fail "$label reaches [expr {[llength $outputs] ? [join $outputs {, }] : {no scan_out port}}]"
  }
  lindex $outputs 0
}

# arguments
set options [dict create -quad_chains "" -quad_netlist ""]
if {[llength $argv] % 2} {
  usage
}
foreach {option value} $argv {
  if {$option ni {-top -chains -netlist -quad_chains -quad_netlist -out}} {
    usage
  }
  dict set options $option $value
}
foreach option {-top -chains -netlist -out} {
  if {![dict exists $options $option]} {
    usage
  }
}
if {([dict get $options -quad_chains] eq "") != ([dict get $options -quad_netlist] eq "")} {
  fail "-quad_chains and -quad_netlist go together"
}

set top [dict get $options -top]
set chains [read_chains [dict get $options -chains]]
set netlist [read_netlist [dict get $options -netlist] $top]
set scan_in [port_bits $netlist scan_in]
set scan_out [port_bits $netlist scan_out]
if {[llength $scan_in] == 0 || [llength $scan_in] != [llength $scan_out]} {
  fail "$top has [llength $scan_in] scan_in and [llength $scan_out] scan_out bits"
}

# chains of this level, from the port to the first flop and from the last flop to the port
set rows [dict create]
set instances [dict get $netlist instances]
dict for {chain entry} $chains {
  lassign $entry domain members
  foreach flop $members {
    if {![dict exists $instances $flop]} {
      fail "chain $chain: the netlist has no flop $flop"
    }
  }
  set input "scan_in\[$chain\]"
  set output "scan_out\[$chain\]"
  if {$input ni $scan_in || $output ni $scan_out} {
    fail "chain $chain has no port pair $input and $output in $top"
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  lassign [reach $netlist $input] reached pins
  if {[list $first SCD] ni $pins} {
    fail "chain $chain: $input does not reach the scan input of its first flop $first"
  }
  set found [scan_output $netlist [pin_net $netlist $last Q] "chain $chain: the last flop $last"]
  if {$found ne $output} {
    fail "chain $chain: the last flop $last reaches $found, not $output"
  }
  dict set rows $chain [list $input $output [llength $members] $first $last $domain]
}

# Chains through a partition: each remaining scan_in bit must reach one
# partition pin, whose scan_out pin must come back to the bit of the same number.
if {[dict get $options -quad_chains] ne ""} {
  set quad_chains [read_chains [dict get $options -quad_chains]]
  set quad_file [dict get $options -quad_netlist]
  set module [lindex [regexp -inline {module\s+(\S+)\s*\(} [read_file $quad_file]] 1]
  if {$module eq ""} {
    fail "$quad_file holds no module"
  }
  set quad [read_netlist $quad_file $module]
  dict for {chain entry} $quad_chains {
    foreach flop [lindex $entry 1] {
      if {![dict exists $quad instances $flop]} {
        fail "$module chain $chain: the netlist has no flop $flop"
      }
    }
  }
  foreach input $scan_in output $scan_out {
    regexp {\[(\d+)\]} $input -> chain
    if {[dict exists $rows $chain]} {
      continue
    }
    lassign [reach $netlist $input] reached pins
    set entries {}
    foreach pin $pins {
      lassign $pin instance name
      if {[lindex [dict get $instances $instance] 0] eq $module && [regexp {^scan_in\[(\d+)\]$} $name -> inner]} {
        lappend entries [list $instance $inner]
      }
    }
    if {[llength $entries] == 0} {
      fail "$input carries no chain of the map"
    }
    if {[llength $entries] > 1} {
      fail "$input reaches [llength $entries] $module scan inputs"
    }
    lassign [lindex $entries 0] instance inner
    if {![dict exists $quad_chains $inner]} {
      fail "$input enters chain $inner of $instance, which the $module chain map lacks"
    }
    set found [scan_output $netlist [pin_net $netlist $instance "scan_out\[$inner\]"] "$instance scan_out\[$inner\]"]
    if {$found ne $output} {
      fail "$input enters $instance chain $inner, which leaves on $found"
    }
    lassign [dict get $quad_chains $inner] domain members
    dict set rows $chain [list $input $output [llength $members] "$instance/[lindex $members 0]" \
      "$instance/[lindex $members end]" $domain]
  }
}

# every port pair carries a chain
foreach input $scan_in {
  regexp {\[(\d+)\]} $input -> chain
  if {![dict exists $rows $chain]} {
    fail "$input carries no chain of the map"
  }
}

set channel [open [dict get $options -out] w]
puts $channel "chain\tscan_in\tscan_out\tlength\tfirst\tlast\tdomain"
foreach chain [lsort -integer [dict keys $rows]] {
  puts $channel [join [concat $chain [dict get $rows $chain]] \t]
}
close $channel
puts "scan chain map: $top, [dict size $rows] chains written to [dict get $options -out]"
