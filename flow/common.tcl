# ============================================================================
# common.tcl: libraries, stage databases and wire values
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_start [clock milliseconds]
set build_dir $::env(BUILD_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage} {
  read_libraries
  read_db [file join $::build_dir $stage tgs.odb]
}

proc save_stage {stage} {
  set folder [file join $::build_dir $stage]
  file mkdir $folder
  write_db [file join $folder tgs.odb]
  write_def [file join $folder tgs.def]
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set handle [open [file join $folder runtime.txt] w]
  puts $handle [format "%s %.1f s" $stage $seconds]
  close $handle
  puts [format "stage %s done in %.1f s" $stage $seconds]
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The SDC names only ports, clocks and leaf pins, so it is read again in
# every stage that reports timing.
proc load_timing {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(RC_TCL)
  set_dont_use $::dont_use_cells
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
