# ============================================================================
# taps.tcl: rows cut around the macros and their halos
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage pins

# The kit's cells tie their own wells and the library has no tap cell, so
# this stage only cuts the rows. Slivers between macro backs and at column
# gaps are dropped, since cells there could reach nothing but Metal5.
cut_rows \
  -halo_width_x   $macro_halo_x_um \
  -halo_width_y   $macro_halo_y_um \
  -row_min_width  $row_min_width_um \
  -row_min_height $row_min_height_um

# The global placer spreads cells over the core box, not over the rows, so
# every macro and its halo is also a placement blockage.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [dbu $macro_halo_x_um], [$core xMin])}] \
    [expr {max([$box yMin] - [dbu $macro_halo_y_um], [$core yMin])}] \
    [expr {min([$box xMax] + [dbu $macro_halo_x_um], [$core xMax])}] \
    [expr {min([$box yMax] + [dbu $macro_halo_y_um], [$core yMax])}]
}

set sites 0
foreach row [$block getRows] {
  incr sites [$row getSiteCount]
}
puts [format "rows: %d pieces, %.3f mm2 of sites" [llength [$block getRows]] \
  [expr {$sites * $site_width_um * $row_height_um / 1e6}]]

save_stage taps
