# ============================================================================
# pins.tcl: ports on the west, south and east edges
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage macros

# Positions come from the pin script: detection pins at the mouths of tiles
# 1 and 2, load and test pins under the control region, output pins on the
# east edge below the notch.
source [file join $build_dir pins pin_places.tcl]

set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no pin"
}

save_stage pins
