# ============================================================================
# congestion.tcl: global-route trial of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage detail
set_routing_layers -signal $signal_layers

# A trial only: the routes are not kept, and the channel widths are judged
# from the overflow map it writes.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set folder [file join $build_dir congestion]
file mkdir $folder
global_route \
  -congestion_iterations 30 \
  -congestion_report_file [file join $folder congestion.rpt] \
  -allow_congestion \
  -verbose

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "stage congestion done in %.1f s" $seconds]
