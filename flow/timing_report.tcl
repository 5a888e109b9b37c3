# ============================================================================
# timing_report.tcl: slack per clock and per register group
# ============================================================================

# A register group is an endpoint's name with bit and instance indices
# removed, so that one pipeline stage of all lanes reads as one line.
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$.*$} $name {} name
  regsub {_reg$} $name {} name
  return $name
}

proc write_timing_report {path} {
  set handle [open $path w]
  puts $handle [format "%-12s %10s %12s %10s %12s" clock "WNS (ns)" "TNS (ns)" failing \
    "hold (ns)"]

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  foreach clock $clocks {
    set paths [find_timing_paths -path_group $clock -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path_end $paths {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set early [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
    set hold [expr {[llength $early] ? [get_property [lindex $early 0] slack] : 0.0}]
    puts $handle [format "%-12s %10.3f %12.3f %10d %12.3f" $clock $wns $tns [llength $paths] $hold]
    puts [format "placed timing: %-10s WNS %7.3f ns  TNS %10.3f ns  %d failing, hold %7.3f ns" \
      $clock $wns $tns [llength $paths] $hold]
  }

  # --------------------------------------------------------------------------
  # Register groups
  # --------------------------------------------------------------------------

  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1.0] {
    set group [register_group [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $slack [get_property $path_end startpoint]]
    }
  }
  puts $handle ""
  puts $handle "Register groups within 1 ns of failing, worst first"
  puts $handle [format "%10s  %-48s %s" "slack (ns)" endpoint startpoint]
  set rows {}
  dict for {group value} $groups {
    lappend rows [list [lindex $value 0] $group [get_full_name [lindex $value 1]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
    lassign $row slack group start
    puts $handle [format "%10.3f  %-48s %s" $slack $group $start]
  }

  # --------------------------------------------------------------------------
  # Worst paths
  # --------------------------------------------------------------------------

  close $handle
  foreach clock $clocks {
    report_checks -path_delay max -path_group $clock -group_path_count $::report_path_count \
      -fields {fanout capacitance slew} -digits 3 >> $path
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
