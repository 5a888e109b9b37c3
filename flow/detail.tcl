# ============================================================================
# detail.tcl: legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage place
load_timing
set_routing_layers -signal $signal_layers

detailed_placement

# Legalization moves a few hundred cells left over macros by up to 160 um,
# which can stretch a net past its slew limit, so design repair runs again
# on the legal placement.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report [file join $build_dir detail timing.rpt]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Utilization over the L-shaped core is worked out by the floorplan check
# from the DEF.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "placed: cells %.3f mm2, macros %.3f mm2" [expr {$cell_area / 1e6}] \
  [expr {$macro_area / 1e6}]]

save_stage detail
