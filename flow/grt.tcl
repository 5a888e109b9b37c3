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

# The SRAMs draw wide Metal1 right up to their edge, which needs more
# spacing than the technology LEF's rule for a thin wire (rule M1.e failed at
# 0.18 um above a tile's top macro). A Metal1 keep-out band around each macro
# holds signal wires off it.
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set band [dbu $macro_metal1_band_um]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $metal1 \
    [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
    [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]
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
