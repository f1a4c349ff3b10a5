source flow/lib/flow.tcl
source flow/$::flow(design)/setup.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
source [stage_script $::flow(stage)]
