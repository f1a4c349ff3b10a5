#!/usr/bin/env tclsh

set root [file dirname [file dirname [file normalize [info script]]]]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

proc usage {} {
  puts stderr "usage: scan_shift.tcl -top zrf_quad|zrf_top -netlist FILE -chains FILE\
    \[-quad_netlist FILE -quad_chains FILE\] \[-work DIR\] \[-cut CHAIN\] \[-sim COMMAND\]\
    \[-shift_sdc FILE\] \[-leak INSTANCE\]"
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

# instance name -> {cell first last}, the lines that hold its connections
proc read_instances {lines} {
  set instances [dict create]
  set end [llength $lines]
  for {set index 0} {$index < $end} {incr index} {
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s+\(} [lindex $lines $index] -> cell name] || $cell eq "module"} {
      continue
    }
    set first $index
    while {$index < $end && ![regexp {\);\s*$} [lindex $lines $index]]} {
      incr index
    }
    dict set instances $name [list $cell $first $index]
  }
  return $instances
}

# pin -> {line net} of one instance
proc instance_pins {lines first last} {
  set pins [dict create]
  for {set index $first} {$index <= $last} {incr index} {
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} [lindex $lines $index]] {
      dict set pins $pin [list $index [string trim $net]]
    }
  }
  return $pins
}

proc reconnect {lines_name index pin net} {
  upvar $lines_name lines
  set text [lindex $lines $index]
  set start [string first ".${pin}(" $text]
  set close [string first ")" $text $start]
  lset lines $index "[string range $text 0 $start]${pin}($net)[string range $text [expr {$close + 1}] end]"
}

# one simulation, the chains that passed and the pins that the noise source drove
proc simulate {label list_name log_name arguments} {
  global work simulator count
  set prefix [expr {$label eq "" ? "" : "$label: "}]
  write_file [file join $work $list_name] "[join $arguments \n]\n"
  set log [open [file join $work $log_name] w]
  set results [dict create]
  set noise_pins -1
  set pipe [open "|$simulator -f [file join $work $list_name] 2>@1"]
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {scan chain (\d+): (pass|fail)} $line -> chain verdict]} {
      dict set results $chain $verdict
      puts "$prefix$line"
    } elseif {[regexp {^scan noise: (\d+) pins driven} $line -> noise_pins]} {
      continue
    } elseif {[regexp -nocase {error|fatal} $line]} {
      puts "$prefix$line"
    }
  }
  set status [catch {close $pipe} message]
  close $log
  if {$status} {
    puts "${prefix}the simulator ended with an error, see [file join $work $log_name]"
  }
  set passed 0
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[dict exists $results $chain] && [dict get $results $chain] eq "pass"} {
      incr passed
    }
  }
  return [list $passed [expr {!$status}] $noise_pins]
}

# arguments
set options [dict create -work "" -cut "" -quad_netlist "" -quad_chains "" -sim "" -shift_sdc "" -leak ""]
if {[llength $argv] % 2} {
  usage
}
foreach {option value} $argv {
  if {$option ni {-top -netlist -chains -quad_netlist -quad_chains -work -cut -sim -shift_sdc -leak}} {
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
lappend arguments $root/rtl/zrf_pkg.sv
set bench [list $root/tb/scan/zrf_scan_check.sv $root/tb/scan/${top}_scan_tb.sv]

# The shift constraints drop the hold checks across the bridge, because
# nothing that their endpoints capture in shift reaches a chain. The bridge
# noise pass holds the routed netlist to that. Every flop and clock gate that a
# -to pattern of those false paths names takes its functional input from a
# noise source instead, and a non-scan flop among them has its output driven
# in its place. Every chain must still flush exactly.
set noise_list {}
set leak [dict get $options -leak]
if {$leak ne "" && $top ne "zrf_top"} {
  give_up "-leak needs the top, which has the bridge" $count
}
if {$top eq "zrf_top"} {
  set sdc [dict get $options -shift_sdc]
  if {$sdc eq ""} {
    set sdc $root/constraints/zrf_top_shift.sdc
  }
  if {![file readable $sdc]} {
    give_up "cannot read $sdc" $count
  }

  # hold false paths of the shift mode
  set paths {}
  foreach line [split [regsub -all {\\\n} [read_file $sdc] " "] \n] {
    if {![regexp {^\s*set_false_path\s.*-hold\s} $line]} {
      continue
    }
    set ends {}
    foreach side {from to} {
      set expression [string map [list SIDE $side] {\s-SIDE\s+\[get_cells\s+(\{[^\}]*\}|[^\]\s]+)\s*\]}]
      if {![regexp $expression $line -> patterns]} {
        give_up "cannot read the -$side cells of a hold false path in $sdc" $count
      }
      lappend ends [string trim $patterns "{}"]
    }
    lappend paths $ends
  }
  if {[llength $paths] == 0} {
    give_up "$sdc has no hold false path" $count
  }

  # endpoints by the patterns of the constraints
  set source [lindex $design_files end]
  set text [read_file $source]
  if {[string first scan_noise $text] >= 0} {
    give_up "$source already has a name scan_noise" $count
  }
  set lines [split $text \n]
  set instances [read_instances $lines]
  set endpoints [dict create]
  foreach path $paths {
    foreach side {from to} patterns $path {
      foreach pattern $patterns {
        set found 0
        foreach name [dict keys $instances [string map {\[ \\\[ \] \\\] \\ \\\\} $pattern]] {
          lassign [dict get $instances $name] cell first last
          set pins [instance_pins $lines $first $last]
          if {![dict exists $pins CLK] && ![dict exists $pins GATE]} {
            continue
          }
          incr found
          if {$side eq "to"} {
            dict set endpoints $name $pins
          }
        }
        if {$found == 0} {
          give_up "-$side pattern $pattern of $sdc names no flop in $source" $count
        }
        puts "bridge noise: -$side $pattern: $found cells"
      }
    }
  }

  # noise in place of the functional inputs
  set bit 0
  set data_pins 0
  set gate_pins 0
  set outputs 0
  set assigns {}
  dict for {name pins} $endpoints {
    set cell [lindex [dict get $instances $name] 0]
    if {![string match sky130_fd_sc_hd__* $cell]} {
      give_up "no rule for the endpoint $name ($cell)" $count
    }
    if {[dict exists $pins GATE] && [dict exists $pins CLK]} {
      reconnect lines [lindex [dict get $pins GATE] 0] GATE scan_noise\[$bit\]
      incr gate_pins
    } elseif {[dict exists $pins SCD] && [dict exists $pins D]} {
      reconnect lines [lindex [dict get $pins D] 0] D scan_noise\[$bit\]
      incr data_pins
    } elseif {[dict exists $pins D] && [dict exists $pins CLK] && [dict exists $pins Q]
              && ![dict exists $pins Q_N]} {
      lassign [dict get $pins Q] index net
      if {$net eq ""} {
        give_up "the non-scan endpoint $name drives nothing" $count
      }
      reconnect lines $index Q ""
      lappend assigns "  assign $net = scan_noise\[$bit\];"
      incr outputs
    } else {
      give_up "no rule for the endpoint $name ($cell)" $count
    }
    incr bit
  }

  # planted leak, to show that noise on a scan input fails
  if {$leak ne ""} {
    if {![dict exists $instances $leak]} {
      give_up "no instance $leak in $source" $count
    }
    lassign [dict get $instances $leak] cell first last
    set pins [instance_pins $lines $first $last]
    if {![dict exists $pins SCD]} {
      give_up "$leak has no scan input" $count
    }
    reconnect lines [lindex [dict get $pins SCD] 0] SCD scan_noise\[$bit\]
    incr bit
    puts "bridge noise: scan input of $leak driven as well"
  }

  # noise source inside the top, whose clock is the scan_clk port
  set header [lsearch -regexp $lines {\);\s*$}]
  set footer [lsearch -regexp $lines {^endmodule}]
  if {$header < 0 || $footer < 0 || ![regexp {\n\s*input\s+scan_clk\s*;} $text]} {
    give_up "cannot find the module header, its end or scan_clk in $source" $count
  }
  lappend assigns "  zrf_scan_noise #(.PINS($bit)) u_scan_noise (.clk(scan_clk), .noise(scan_noise));"
  set lines [linsert $lines $footer {*}$assigns]
  set lines [linsert $lines [expr {$header + 1}] "  wire \[[expr {$bit - 1}]:0\] scan_noise;"]
  set patched [file join $work [file rootname [file tail $source]].noise.v]
  write_file $patched [join $lines \n]
  puts "bridge noise: $data_pins data pins, $gate_pins clock gate enables and $outputs non-scan flop outputs driven"

  set noise_list [list {*}$arguments {*}[lreplace $design_files end end $patched] \
    $root/tb/scan/zrf_scan_noise.sv {*}$bench]
}

# run
cd $work
lassign [simulate "" files.f scan_shift.log [list {*}$arguments {*}$design_files {*}$bench]] passed clean
set verdict [expr {$clean && $passed == $count ? "PASS" : "FAIL"}]
puts "scan shift flush: $verdict, $passed of $count chains"
set total $count
if {$noise_list ne ""} {
  lassign [simulate "bridge noise" files_noise.f scan_shift_noise.log $noise_list] noise_passed noise_clean driven
  if {$driven != $bit} {
    puts "bridge noise: the noise source reported $driven pins, not $bit"
    set noise_clean 0
  }
  set verdict [expr {$noise_clean && $noise_passed == $count ? "PASS" : "FAIL"}]
  puts "scan shift bridge noise: $verdict, $noise_passed of $count chains, $driven pins driven"
  incr passed $noise_passed
  incr total $count
  set clean [expr {$clean && $noise_clean}]
}
finish $passed [expr {$total - $passed}] $clean
