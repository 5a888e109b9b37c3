# ============================================================================
# grt.tcl: global route, antenna repair and routed-estimate timing
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir cts_repair]
load_tree_timing
set_routing_layers -signal $signal_layers
set folder [file join $build_dir grt]
file mkdir $folder

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the route stops on any overflow left.
global_route \
  -congestion_iterations $route_congestion_rounds \
  -congestion_report_file [file join $folder congestion.rpt] \
  -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Setup reads worse on routed wires than on placement estimates, and hold
# buffers placed at the tree stage can shift, so both are repaired again and
# the touched nets are routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin_pct
check_antennas -report_file [file join $folder antenna.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_skew > [file join $folder skew.rpt]
write_corner_timing [file join $folder timing.rpt] grt

save_stage grt
