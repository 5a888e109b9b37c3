# ============================================================================
# place.tcl: capture registers, global placement and design repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage pdn
load_timing
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Row map
# ----------------------------------------------------------------------------

# Row pieces by their lower edge, each as {xmin xmax orientation}.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $rows_at]]
set row_step [dbu $row_height_um]
set site_step [dbu $site_width_um]

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------

# Read data leaves an SRAM 5.2 to 5.4 ns after its clock at the slow corner,
# so each capture flop is set in the rows nearest its read pin before global
# placement and held there. Flops are packed left to right over a few rows,
# each as close to its pin as the flops before it allow.
proc capture_rows_for {inst} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set halo [dbu $::macro_halo_y_um]
  set levels {}
  if {$orient in {R0 MY}} {
    foreach level [lreverse $::row_levels] {
      if {$level + $::row_step <= [$box yMin] - $halo} {
        lappend levels $level
      }
    }
  } else {
    foreach level $::row_levels {
      if {$level >= [$box yMax] + $halo} {
        lappend levels $level
      }
    }
  }
  return [lrange $levels 0 [expr {$::capture_rows - 1}]]
}

proc row_piece {level x width} {
  foreach piece [dict get $::rows_at $level] {
    lassign $piece xmin xmax orient
    if {$x >= $xmin && $x + $width <= $xmax} {
      return $piece
    }
  }
  return {}
}

set captured 0
set missed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set targets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set found 0
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq $scan_flop && [[$load getMTerm] getName] eq "D"} {
        lappend targets [list $pin_x $inst]
        set found 1
      }
    }
    if {!$found} {
      incr missed
    }
  }

  set levels [capture_rows_for $macro]
  set next_free [dict create]
  foreach level $levels {
    dict set next_free $level -1
  }
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target pin_x inst
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best {}
    foreach level $levels {
      set x [expr {max($wanted, [dict get $next_free $level])}]
      set x [expr {(($x + $site_step - 1) / $site_step) * $site_step}]
      set piece [row_piece $level $x $width]
      if {$piece eq ""} {
        continue
      }
      set cost [expr {abs($x - $wanted)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $level $x [lindex $piece 2]]
      }
    }
    if {$best eq ""} {
      incr missed
      continue
    }
    lassign $best cost level x orient
    $inst setOrient [expr {$orient eq "R0" ? "R0" : "MX"}]
    $inst setLocation $x $level
    $inst setPlacementStatus FIRM
    dict set next_free $level [expr {$x + $width}]
    incr captured
  }
}
puts [format "capture registers: %d placed at their pin edge, %d read pins without one" \
  $captured $missed]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement weights nets by their slack.
global_placement \
  -timing_driven \
  -random_seed $place_seed \
  -routability_driven \
  -density $place_density

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer at the pin, so the outside load
# and slew meet one known cell.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report [file join $build_dir place timing.rpt]

save_stage place
