# ============================================================================
# route_eco.tcl: last setup misses mended on sign-off's parasitics
# ============================================================================

# A scripted ECO on the routed design of a layout variant. Timing is read on
# the SPEF that the views extract as sign-off extracts (ROUTE_ECO_SPEF_SLOW
# and _FAST), so that the repair sees the misses that sign-off sees. Only
# cells on late paths are sized; every cell that repair leaves alone stays
# locked, and the nets of the sized cells are routed again.
source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir route_repair]
load_tree_timing
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set folder [file join $build_dir route_eco]
file mkdir $folder
set report [open [file join $folder route_eco.rpt] w]

read_spef -corner slow $::env(ROUTE_ECO_SPEF_SLOW)
read_spef -corner fast $::env(ROUTE_ECO_SPEF_FAST)
set before [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
puts $report [format "setup slack on the sign-off SPEF before: %.3f ns" $before]

# Start state of every cell
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $route_eco_setup_margin_ns -sequence size -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && \
      [lindex [dict get $start [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Sized, moved or new cells lose the wires of their nets
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same 0
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location status
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
    $inst setPlacementStatus $status
  }
  if {!$same} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "cells sized, moved or added: $changed; nets routed again: [dict size $touched]"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc [file join $folder drc.rpt] \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -or_seed $route_seed \
  -verbose 1
set violations [check_antennas -report_file [file join $folder antenna.rpt]]
puts $report "antenna violations: $violations"
detailed_route -check_only -output_drc [file join $folder drc_check.rpt]
close $report

# Extraction drops the router's patches, so the database is written first.
save_stage route_eco

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_skew > [file join $folder skew.rpt]
write_corner_timing [file join $folder timing.rpt] route_eco
