# ============================================================================
# cts_repair.tcl: timing repair behind the clock tree, both corners
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir cts]
load_tree_timing
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Design and setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ns

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so hold is repaired where it is worst, which is
# the fast corner everywhere but at the SRAM inputs.
repair_timing -hold -hold_margin $hold_margin_ns

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > [file join $build_dir cts_repair skew.rpt]
write_corner_timing [file join $build_dir cts_repair timing.rpt] cts_repair

save_stage cts_repair
