set design $::env(DESIGN)
set dir $::env(FLOW_BUILD)/$design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def [lindex [lsort [glob $dir/0?_*.def]] end]
save_image -resolution 1.0 $dir/reports/$design.png
