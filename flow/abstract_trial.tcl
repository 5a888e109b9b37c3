# ============================================================================
# abstract_trial.tcl: the L-shaped abstract around one instance
# ============================================================================

# A trial top of 3.6 x 2.7 mm holds one instance of tgs at (100, 100) um and
# one buffer in the notch, 100 um inside it from its corner. The session
# reports whether the tool read the OVERLAP outline, whether it takes the
# buffer in the notch as legal, and where legalization puts it.
# Inputs: TECH_LEF, CELL_LEF, TRIAL_LEF (the abstract), TRIAL_DIR.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TRIAL_LEF)
set folder $::env(TRIAL_DIR)
file mkdir $folder

set handle [open [file join $folder trial_top.v] w]
puts $handle "module trial_top ();\n  tgs u_block ();\n  sg13g2_buf_1 u_notch_cell ();\nendmodule"
close $handle
read_verilog [file join $folder trial_top.v]
link_design trial_top

initialize_floorplan -die_area {0 0 3600 2700} -core_area {20 20 3580 2680} -site CoreSite
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster tgs]

# What the abstract gives the tool
set overlap 0
set blockages 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "OVERLAP"} {
    incr overlap
  } else {
    incr blockages
  }
}
puts [format "trial: master tgs %.2f x %.2f um, %d OVERLAP shapes and %d obstruction shapes read" \
  [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $overlap $blockages]

# The block, fixed, and the buffer inside its notch
set inst [$block findInst u_block]
$inst setLocation [expr {100 * $units}] [expr {100 * $units}]
$inst setPlacementStatus FIRM
set notch_x [expr {100 + 1889.76 + 100}]
set notch_y [expr {100 + 1357.02 + 100}]
set cell [$block findInst u_notch_cell]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $notch_y * $units && $notch_y * $units < [$box yMax]} {
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + round(($notch_x * $units - [$box xMin]) / double($site)) * $site}]
    $cell setLocation $x [$box yMin]
    break
  }
}
$cell setPlacementStatus PLACED
lassign [$cell getLocation] x0 y0
puts [format "trial: buffer placed in the notch at %.2f %.2f um" [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]

# Rows under the block: are any left inside the notch?
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($notch_y - 100) * $units && [$box yMax] <= round($notch_y + 800) * $units} {
    incr rows_in_notch
  }
}
puts "trial: rows that reach the notch's height band: $rows_in_notch"

if {[catch {check_placement -verbose} message]} {
  puts "trial: check_placement fails with the buffer in the notch: $message"
} else {
  puts "trial: check_placement passes with the buffer in the notch"
}
detailed_placement
lassign [$cell getLocation] x1 y1
set moved [expr {hypot($x1 - $x0, $y1 - $y0) / double($units)}]
puts [format "trial: detailed placement moved the buffer %.2f um, to %.2f %.2f um" $moved \
  [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]

# Where the tool took the rows away under the whole bounding box, rows are
# made again over the notch alone, as a chip would, and the buffer is put
# back there.
if {$moved > 1.0} {
  set site [[ord::get_db] findMaster sg13g2_buf_1]

  set core_site ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
      if {[$candidate getName] eq "CoreSite"} {
        set core_site $candidate
      }
    }
  }
  set height [$core_site getHeight]
  set width [$core_site getWidth]
  set x_low [expr {round((100 + 1889.76) * $units / double($width) + 1) * $width}]
  set x_high [expr {(100 + 3149.76) * $units}]
  set y_low [expr {(100 + 1357.02) * $units}]
  set y_high [expr {(100 + 2264.22) * $units}]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y < $y_low || $y + $height > $y_high} {
      continue
    }
    set origin_x [$box xMin]
    set first [expr {$origin_x + int(ceil(($x_low - $origin_x) / double($width))) * $width}]
    set sites [expr {int(($x_high - $first) / $width)}]
    odb::dbRow_create $block notch_row_[incr count] $core_site $first $y [$row getOrient] HORIZONTAL $sites $width
  }
  $cell setLocation $x0 $y0
  if {[catch {check_placement -verbose} message]} {
    puts "trial: with $count rows made over the notch, check_placement still fails: $message"
  } else {
    puts "trial: with $count rows made over the notch, check_placement passes with the buffer in the notch"
  }
}
