#!/usr/bin/env tclsh

set root [file dirname [file dirname [file normalize [info script]]]]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

proc usage {} {
  puts stderr "usage: scan_shift.tcl -top zrf_quad|zrf_top -netlist FILE -chains FILE\
    \[-quad_netlist FILE -quad_chains FILE\] \[-work DIR\] \[-cut CHAIN\] \[-sim COMMAND\]"
  exit 2
}

proc finish {passed failed {clean 1}} {
  puts "$passed passed, $failed failed"
  exit [expr {$clean && $failed == 0 && $passed > 0 ? 0 : 1}]
}

proc give_up {message {chains 0}} {
  puts "scan shift: $message"
  finish 0 [expr {max($chains, 1)}]
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

# width of scan_out in the netlist's module
proc port_width {netlist module} {
  set text [read_file $netlist]
  set start [string first "module $module" $text]
  if {$start < 0} {
    give_up "$netlist has no module $module"
  }
  set body [string range $text $start [string first endmodule $text $start]]
  if {![regexp {output\s+\[(\d+):(\d+)\]\s+scan_out\s*;} $body -> high low]} {
    give_up "$module in $netlist has no scan_out bus"
  }
  expr {$high - $low + 1}
}

# chain -> {instance ...} in chain order
proc read_chains {name} {
  set chains [dict create]
  set channel [open $name]
  gets $channel header
  if {[string trim $header] ne "chain\tposition\tinstance\tdomain"} {
    give_up "$name does not start with the chain map header"
  }
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] chain position instance domain
    dict set chains $chain $position $instance
  }
  close $channel
  set ordered [dict create]
  dict for {chain positions} $chains {
    set length [dict size $positions]
    for {set position 0} {$position < $length} {incr position} {
      if {![dict exists $positions $position]} {
        give_up "chain $chain in $name has no position $position"
      }
      dict lappend ordered $chain [dict get $positions $position]
    }
  }
  return $ordered
}

# Copy the netlist with the scan data pin of one flop tied low, which cuts
# the chain in front of that flop.
proc cut_link {source target instance} {
  set text [read_file $source]
  set start [string first "\\$instance " $text]
  if {$start < 0} {
    set start [string first " $instance (" $text]
  }
  if {$start < 0} {
    give_up "no instance $instance in $source"
  }
  set pin [string first ".SCD(" $text $start]
  set net [expr {$pin + 5}]
  set after $net
  if {[string index $text $net] eq "\\"} {
    regexp -start $net -indices {\s} $text space
    set after [lindex $space 0]
  }
  set close [string first ")" $text $after]
  write_file $target "[string range $text 0 [expr {$net - 1}]]1'b0[string range $text $close end]"
}

# arguments
set options [dict create -work "" -cut "" -quad_netlist "" -quad_chains "" -sim ""]
if {[llength $argv] % 2} {
  usage
}
foreach {option value} $argv {
  if {$option ni {-top -netlist -chains -quad_netlist -quad_chains -work -cut -sim}} {
    usage
  }
  dict set options $option $value
}
foreach option {-top -netlist -chains} {
  if {![dict exists $options $option]} {
    usage
  }
}
set top [dict get $options -top]
set netlist [file normalize [dict get $options -netlist]]
set simulator [dict get $options -sim]
if {$simulator eq "" && [info exists ::env(SIM_RUN)]} {
  set simulator $::env(SIM_RUN)
}
if {$simulator eq ""} {
  give_up "no simulator command: give -sim or set SIM_RUN"
}
set work [dict get $options -work]
if {$work eq ""} {
  set work [file join [file dirname $netlist] scan_shift]
}
set work [file normalize $work]
file mkdir $work

# expected length of every chain at the ports
set count [port_width $netlist $top]
set own [read_chains [dict get $options -chains]]
set lengths [lrepeat $count 0]
set design_files {}
switch $top {
  zrf_quad {
    set design_files [list $netlist]
  }
  zrf_top {
    set quad_netlist [dict get $options -quad_netlist]
    if {$quad_netlist eq "" || [dict get $options -quad_chains] eq ""} {
      give_up "zrf_top needs -quad_netlist and -quad_chains" $count
    }
    set quad_netlist [file normalize $quad_netlist]
    set quad_count [port_width $quad_netlist zrf_quad]
    set quad [read_chains [dict get $options -quad_chains]]
    for {set q 0} {$q < 4} {incr q} {
      dict for {chain members} $quad {
        if {$chain >= $quad_count} {
          give_up "quad chain map has chain $chain, the quad $quad_count chains" $count
        }
        lset lengths [expr {$q * $quad_count + $chain}] [llength $members]
      }
    }
    dict for {chain members} $own {
      if {$chain < 4 * $quad_count} {
        give_up "top chain map has chain $chain, which runs through a quad" $count
      }
    }
    set design_files [list $quad_netlist $netlist]
  }
  default {
    usage
  }
}
dict for {chain members} $own {
  if {$chain >= $count} {
    give_up "chain map has chain $chain, the netlist $count chains" $count
  }
  lset lengths $chain [llength $members]
}

# planted cut, to show that a broken chain fails
set cut [dict get $options -cut]
if {$cut ne ""} {
  if {![dict exists $own $cut]} {
    give_up "no chain $cut in the chain map" $count
  }
  set members [dict get $own $cut]
  set victim [lindex $members [expr {[llength $members] / 2}]]
  set broken [file join $work [file tail $netlist].cut$cut.v]
  cut_link $netlist $broken $victim
  lset design_files end $broken
  puts "scan shift: chain $cut cut in front of $victim"
}

# bench inputs
write_file [file join $work zrf_scan_lengths.svh] \
  "localparam int CHAIN_LENGTH \[$count\] = '{[join $lengths {, }]};\n"

# simulator arguments
set arguments [list -DFUNCTIONAL -DUNIT_DELAY= +incdir+$work -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v]
if {$top eq "zrf_top"} {
  foreach file {zrf_sram_fault_pkg.sv zrf_sram_model.sv sky130_sram_1kbyte_1rw1r_32x256_8.sv
                sky130_sram_2kbyte_1rw1r_32x512_8.sv} {
    lappend arguments $root/tb/models/$file
  }
}
lappend arguments $root/rtl/zrf_pkg.sv {*}$design_files $root/tb/scan/zrf_scan_check.sv \
  $root/tb/scan/${top}_scan_tb.sv
write_file [file join $work files.f] "[join $arguments \n]\n"

# run
cd $work
set log [open [file join $work scan_shift.log] w]
set results [dict create]
set pipe [open "|$simulator -f [file join $work files.f] 2>@1"]
while {[gets $pipe line] >= 0} {
  puts $log $line
  if {[regexp {scan chain (\d+): (pass|fail)} $line -> chain verdict]} {
    dict set results $chain $verdict
    puts $line
  } elseif {[regexp -nocase {error|fatal} $line]} {
    puts $line
  }
}
set status [catch {close $pipe} message]
close $log
if {$status} {
  puts "scan shift: the simulator ended with an error, see [file join $work scan_shift.log]"
}

set passed 0
for {set chain 0} {$chain < $count} {incr chain} {
  if {[dict exists $results $chain] && [dict get $results $chain] eq "pass"} {
    incr passed
  }
}
finish $passed [expr {$count - $passed}] [expr {!$status}]
