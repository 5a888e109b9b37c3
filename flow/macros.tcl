# ============================================================================
# macros.tcl: bank tiles, tag rows and claim table
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage scan
source [file join $build_dir floorplan geometry.tcl]
set block [ord::get_db_block]

proc instances_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_at_site {name role tile slot} {
  foreach site $::macro_sites {
    lassign $site site_role site_tile site_slot x y orient
    if {$site_role eq $role && $site_tile == $tile && $site_slot == $slot} {
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      puts [format "macro %-9s %d.%d  %-45s %9.2f %9.2f %s" \
        $role $tile $slot $name $x $y $orient]
      return
    }
  }
  error "no $role site $tile.$slot for $name"
}

# ----------------------------------------------------------------------------
# Geometry macros
# ----------------------------------------------------------------------------

# The bank number comes from the instance name. Within a bank, macro m holds
# geometry bits 64m to 64m+63, so macros 0 and 1 stand in the west column
# under lane 0 and macros 2 and 3 in the east column under lane 2.
set geometry [instances_of $geometry_macro]
if {[llength $geometry] != 16} {
  error "expected 16 $geometry_macro, found [llength $geometry]"
}
set by_tile [dict create]
foreach name $geometry {
  if {![regexp $tile_cell_pattern $name -> tile]} {
    error "no bank number in $name"
  }
  dict lappend by_tile $tile $name
}
dict for {tile names} $by_tile {
  if {[llength $names] != 4} {
    error "bank $tile has [llength $names] geometry macros"
  }
  set slot 0
  foreach name [lsort -dictionary $names] {
    place_at_site $name geometry $tile $slot
    incr slot
  }
}

# ----------------------------------------------------------------------------
# Tag macros and claim table
# ----------------------------------------------------------------------------

set tags [instances_of $tag_macro]
if {[llength $tags] != 4} {
  error "expected 4 $tag_macro, found [llength $tags]"
}
set index 0
foreach name $tags {
  place_at_site $name tag $index 0
  incr index
}

set claim [instances_of $claim_macro]
if {[llength $claim] != 1} {
  error "expected 1 $claim_macro, found [llength $claim]"
}
place_at_site [lindex $claim 0] claim 0 0

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

# Every signal pin of these macros lies on one edge of the LEF view. Report
# which side of each placed macro that edge faces, to catch a wrong turn.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] + [$pin yMax] > 2 * $middle} {
      incr above
    } else {
      incr below
    }
  }
  if {$above > 0 && $below > 0} {
    error "[$inst getName] has pins on both edges"
  }
  $inst setPlacementStatus FIRM
  puts [format "pins face %-5s %s" [expr {$above ? "north" : "south"}] [$inst getName]]
}

save_stage macros
