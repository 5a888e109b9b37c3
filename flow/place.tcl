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

# ----------------------------------------------------------------------------
# Repeated inputs
# ----------------------------------------------------------------------------

# An input named in repeated_inputs that runs far across the die gets a
# chain of strong repeaters, evenly spaced on the way from its port buffer
# to the middle of its loads, and the chain is kept from later repair. Left
# to repair, such a net got a buffer every 100 um or so, a dozen small cells
# in a row.
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach port_name $repeated_inputs {
  set port_net [[$block findBTerm $port_name] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "place: no port buffer on $port_name"
  }
  # Timing-driven placement may have buffered the net already: those
  # buffers are taken out first, so that the chain reaches the real loads.
  set found {}
  set front [list [[$port_buffer findITerm X] getNet]]
  while {[llength $front]} {
    set next_front {}
    foreach front_net $front {
      foreach iterm [$front_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffer_masters} {
          lappend found [$inst getName]
          lappend next_front [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next_front
  }
  if {[llength $found]} {
    remove_buffers {*}$found
  }
  set net [[$port_buffer findITerm X] getNet]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [$port_buffer getLocation] start_x start_y
  set end_x [expr {$sum_x / [llength $loads]}]
  set end_y [expr {$sum_y / [llength $loads]}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {int($length / [dbu $repeater_spacing_um])}]
  $port_buffer swapMaster $repeater_master
  set_dont_touch [get_cells [$port_buffer getName]]
  set driver [$port_buffer findITerm X]
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set index 1} {$index <= $count} {incr index} {
    # Along x first, then along y, at even steps of the whole length
    set along [expr {$length * $index / ($count + 1.0)}]
    set run_x [expr {abs($end_x - $start_x)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($end_x >= $start_x ? 1 : -1) * $along}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y >= $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    set repeater [odb::dbInst_create $block $repeater_master ${port_name}_repeater_$index]
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect [$driver getNet]
    set next [odb::dbNet_create $block ${port_name}_repeated_$index]
    [$repeater findITerm X] connect $next
    set_dont_touch [get_cells [$repeater getName]]
    set_dont_touch [get_nets [[$driver getNet] getName]]
    set driver [$repeater findITerm X]
  }
  foreach iterm $loads {
    $iterm connect [$driver getNet]
  }
  set_dont_touch [get_nets [[$driver getNet] getName]]
  puts [format "repeated input %s: %d buffers taken out, %d repeaters over %.0f um to %d loads" \
    $port_name [llength $found] $count [um $length] [llength $loads]]
}
if {[llength $repeated_inputs]} {
  detailed_placement
}

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report [file join $build_dir place timing.rpt]

save_stage place
