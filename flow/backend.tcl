# ============================================================================
# backend.tcl: two-corner timing and reports of the back end
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_backend {folder} {
  read_corner_libraries
  read_db [file join $folder tgs.odb]
}

# Port budgets follow the tree, so the constraints are read only once the
# clocks are propagated.
proc load_tree_timing {} {
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack per clock and corner
# ----------------------------------------------------------------------------

proc write_corner_timing {path stage} {
  set handle [open $path w]
  puts $handle [format "%-10s %-8s %-6s %10s %12s %8s %10s %12s %8s" stage clock corner \
    "WNS (ns)" "TNS (ns)" failing "hold (ns)" "hold TNS" failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner {slow fast} {
      set row [list $stage $clock $corner]
      foreach delay {max min} {
        set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path_end $failing {
          set total [expr {$total + [get_property $path_end slack]}]
        }
        set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
          -group_path_count 1]
        set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        lappend row $slack $total [llength $failing]
      }
      set line [format "%-10s %-8s %-6s %10.3f %12.3f %8d %10.3f %12.3f %8d" {*}$row]
      puts $handle $line
      puts "timing: $line"
    }
  }
  close $handle

  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count $::report_path_count \
        -fields {fanout capacitance slew} -digits 3 >> $path
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
