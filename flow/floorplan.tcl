# ============================================================================
# floorplan.tcl: L-shaped outline, rows, tracks and notch blockage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_verilog $::env(NETLIST)
link_design tgs
source [file join $build_dir floorplan geometry.tcl]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is stored as a polygon, so rows are made only inside the L and the
# written DEF carries the notch in its DIEAREA.
initialize_floorplan \
  -die_area  $die_polygon \
  -core_area $core_polygon \
  -site      $site_name

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "die box %.2f x %.2f um, %d rows" \
  [um [$die dx]] [um [$die dy]] [llength [$block getRows]]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Cell pins lie on a 0.48 um grid across and 0.42 um along the rows; the
# kit's own pitches miss that grid on Metal1 to Metal5.
foreach layer $track_layers {
  make_tracks $layer \
    -x_pitch $track_pitch_x_um -x_offset 0 \
    -y_pitch $track_pitch_y_um -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# Placement and every metal are blocked over the notch as well, because the
# placer, router and grid builder work on the die's bounding box.
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
set blockage [odb::dbBlockage_create $block \
  [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]
}

save_stage floorplan
