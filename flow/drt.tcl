# ============================================================================
# drt.tcl: detailed route, router DRC and extracted timing
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir grt]
load_tree_timing
set_routing_layers -signal $signal_layers
set folder [file join $build_dir drt]
file mkdir $folder

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing is only worth its run time on a placement that global
# routing showed to be within reach of timing.
estimate_parasitics -global_routing
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
if {$worst < -$route_entry_slack_ns} {
  error [format "detailed route refused: global-route WNS %.3f ns" $worst]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc [file join $folder drc.rpt] \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -or_seed $route_seed \
  -verbose 1

detailed_route -check_only -output_drc [file join $folder drc_check.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
save_stage drt

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_skew > [file join $folder skew.rpt]
write_corner_timing [file join $folder timing.rpt] drt
