# ============================================================================
# route_repair.tcl: timing and limit repair on the routed design
# ============================================================================

# A layout variant whose routes lose more than its global-route margin
# repairs on extracted wires: cells are sized, buffered and moved, the
# touched nets are routed again and extracted, and a round that loses is
# taken back. The repair itself is the layout tool's own command, which the
# hook named by ROUTE_REPAIR_HOOK wraps as the procedure repair_on_routes.
source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir drt]
load_tree_timing
set_routing_layers -signal $signal_layers
set folder [file join $build_dir route_repair]
file mkdir $folder

if {![info exists ::env(ROUTE_REPAIR_HOOK)] || ![file exists $::env(ROUTE_REPAIR_HOOK)]} {
  error "route_repair: no repair hook (ROUTE_REPAIR_HOOK)"
}
source $::env(ROUTE_REPAIR_HOOK)
# The repair on routes may aim further than the earlier repairs.
set route_margin $setup_margin_ns
if {[info exists route_repair_setup_margin_ns]} {
  set route_margin $route_repair_setup_margin_ns
}
repair_on_routes $route_margin $hold_margin_ns $::env(RCX_RULES)

check_placement -verbose
detailed_route -check_only -output_drc [file join $folder drc.rpt]

# Extraction drops the router's patches, so the database is written first.
save_stage route_repair

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_skew > [file join $folder skew.rpt]
write_corner_timing [file join $folder timing.rpt] route_repair
