# ============================================================================
# fill.tcl: filler cells in the routed rows
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir drt]

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage fill
