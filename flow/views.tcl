# ============================================================================
# views.tcl: shared setup of the hand-off view sessions
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set views_input $::env(VIEWS_INPUT)
set views_dir   $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Every corner is loaded in a session of its own. With two corners loaded,
# a written model takes the slow clock-to-output into the fast view.
proc read_corner {corner} {
  switch $corner {
    slow    { set libraries $::env(SLOW_LIBS) }
    fast    { set libraries $::env(FAST_LIBS) }
    default { error "views: unknown corner $corner" }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db [file join $::views_input tgs.odb]
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# One row for the worst path of a port: slack and the port's own figure.
# Launch is at the ideal clock edge on the port, so an input's setup time is
# the capture period less slack and input delay, its hold time the input
# delay less slack, and an output's clock-to-output the arrival at the port.
proc port_row {handle name check ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return
  }
  set points  [get_property $worst points]
  set start   [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set slack   [get_property $worst slack]
  set clock   [get_property $worst endpoint_clock]
  switch $check {
    setup   { set figure [expr {[get_property $clock period] - $slack - $start}] }
    hold    { set figure [expr {$start - $slack}] }
    default { set figure $arrival }
  }
  puts $handle [format "%-16s %-9s %-6s %10.4f %10.4f" $name [get_name $clock] $check $slack $figure]
}

proc write_port_timing {path} {
  set handle [open $path w]
  puts $handle [format "%-16s %-9s %-6s %10s %10s" port clock check "slack" "figure"]
  set names [lsort -dictionary [lmap port [get_ports *] {get_name $port}]]
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      port_row $handle $name setup [find_timing_paths -from $port -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
      port_row $handle $name hold [find_timing_paths -from $port -path_delay min \
        -group_path_count 1 -endpoint_path_count 1]
    } else {
      port_row $handle $name late [find_timing_paths -to $port -path_delay max -group_path_count 1]
      port_row $handle $name early [find_timing_paths -to $port -path_delay min -group_path_count 1]
    }
  }
  close $handle
}
