# ============================================================================
# rev2_stage.tcl: bad copies of revision 1 for the metal-only stage
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]
read_libraries
read_db [file join $::env(REV2_BASE) tgs.odb]

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set fault  $::env(FAULT)
set folder $::env(FAULT_OUT)
file mkdir $folder
set notes [open [file join $folder plant.txt] w]

# ----------------------------------------------------------------------------
# Router DRC
# ----------------------------------------------------------------------------

# A VSS shape laid exactly over one pin that the patch connects, on the pin's
# own layer. No route can reach the pin without a short, so the violation
# stays in the router's report.
proc plant_short {} {
  source $::env(REV2_EDITS)
  set target ""
  foreach edit $rev2_edits {
    lassign $edit name pin net
    if {[lsearch -exact $rev2_spares $name] < 0} {
      continue
    }
    set inst [$::block findInst $name]
    set iterm [$inst findITerm $pin]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {[$iterm isInputSignal] && [llength [$mpin getGeometry]] == 1} {
      set target $iterm
      break
    }
  }
  if {$target eq ""} {
    error "plant: no spare input of the patch is drawn as one rectangle"
  }

  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set box [$target getBBox]
  set wire [odb::dbSWire_create [$::block findNet VSS] ROUTED]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  return [format "VSS on %s over %s/%s (net %s of the patch), %.3f %.3f to %.3f %.3f um" \
    [$layer getName] [[$target getInst] getName] [[$target getMTerm] getName] $net \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Antenna rule
# ----------------------------------------------------------------------------

# The kit allows a net with driver diffusion a cumulative ratio of 3,200 and
# more on each signal layer. The copy caps it at 300, which leaves six nets
# of revision 1 that the router's bridges do not cure, each a long Metal5 run
# over macros, where the layers below are blocked. With a step, the kit's own
# curve holds again from 2.01 um2 of diffusion, which a spare diode
# (2.0154 um2) brings, so that a diode cures the net. Without it, no diode
# does.
set antenna_cap 300

proc plant_antenna_rule {with_step} {
  set cap $::antenna_cap
  if {$with_step} {
    set areas  {0 0.159 0.16 2.0 2.01 100}
    set ratios [list 200 200 $cap $cap 40000 2000000]
  } else {
    set areas  {0 0.159 0.16 100}
    set ratios [list 200 200 $cap $cap]
  }
  foreach name $::track_layers {
    [[$::tech findLayer $name] getDefaultAntennaRule] setDiffCAR $areas $ratios
  }
  return "cumulative ratio with diffusion on $::track_layers: areas $areas um2, ratios $ratios"
}

# ----------------------------------------------------------------------------
# Spare diodes
# ----------------------------------------------------------------------------

# Each free spare diode gets a net of its own, so that the stage finds none
# free. Single-pin nets take no wire.
proc take_diodes {} {
  set count 0
  foreach inst [$::block getInsts] {
    set pin [$inst findITerm A]
    if {[string match spare_g*_diode* [$inst getName]] && [$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $::block "[$inst getName]_taken"]
      incr count
    }
  }
  if {$count == 0} {
    error "plant: no free spare diode to take"
  }
  return "$count spare diodes connected to nets of their own"
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

switch -- $fault {
  drc         {set lines [list [plant_short]]}
  antenna     {set lines [list [plant_antenna_rule 0]]}
  diode       {set lines [list [plant_antenna_rule 1]]}
  diode-spent {set lines [list [plant_antenna_rule 1] [take_diodes]]}
  default     {error "plant: unknown fault $fault"}
}
foreach line $lines {
  puts $notes $line
  puts "plant: $line"
}
close $notes

write_db [file join $folder tgs.odb]
