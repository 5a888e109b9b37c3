# ============================================================================
# fill.tcl: filler cells in the routed rows
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
# The routed stage is drt, or route_repair where a variant repairs on routes.
set routed_stage drt
if {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne ""} {
  set routed_stage $::env(ROUTED_STAGE)
}
load_backend [file join $build_dir $routed_stage]

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill
