# ============================================================================
# rev2_eco.tcl: metal-only patch of revision 1 on its spare cells
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend $::env(REV2_BASE)
load_tree_timing
set_routing_layers -signal $signal_layers
set folder [file join $build_dir eco]
file mkdir $folder

set block  [ord::get_db_block]
set report [open [file join $folder eco.rpt] w]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "rev2: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "rev2: no net $name"
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rev2: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every cell, fill included, must keep its master, place, orientation and
# status: the change is made on metal and via masks alone.
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc check_cells {when} {
  set now [cell_state]
  if {[dict size $now] != [dict size $::start_state]} {
    error "rev2: $when the design has [dict size $now] cells, revision 1 [dict size $::start_state]"
  }
  set changed {}
  dict for {name value} $::start_state {
    if {![dict exists $now $name] || [dict get $now $name] ne $value} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "rev2: $when [llength $changed] cells differ from revision 1, first [lrange $changed 0 4]"
  }
  puts $::report [format "%-20s %d cells as in revision 1" "cells $when" [dict size $now]]
}

set start_state [cell_state]

# Wire length of every net, to count the nets that the router changed
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set lengths [$net getName] [[$net getWire] getLength]
    }
  }
  return $lengths
}
set start_lengths [wire_lengths]

# The edits are read only once revision 1's state is taken, so that nothing
# they do escapes the comparison.
source $::env(REV2_EDITS)
foreach name $rev2_spares {
  set inst [find_inst $name]
  if {![string match spare_g* [$inst getName]]} {
    error "rev2: $name is no spare cell"
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The used spares' inputs leave their tie nets here. The tie cells stay,
# also where their net is left without a load.
foreach name $rev2_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "rev2: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach edit $rev2_edits {
  lassign $edit name pin net
  attach [find_inst $name] $pin [find_net $net]
}
puts $report [format "%-20s %d" "spares used" [llength $rev2_spares]]
puts $report [format "%-20s %d" "pins connected" [llength $rev2_edits]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

lassign [split $signal_layers -] bottom_layer top_layer

# The router cures antenna violations by metal bridges alone, so that it
# adds no diode or repeater.
proc route_changed {} {
  detailed_route \
    -bridge_antennas \
    -output_drc [file join $::folder drc.rpt] \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -or_seed $::route_seed \
    -verbose 1
}

destroy_wires [dict keys $touched]
global_route -end_incremental
route_changed
check_cells "after routing"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A net that still breaks the antenna rule takes the nearest free spare
# diode, and is routed again.
proc free_diodes {} {
  set diodes {}
  foreach inst [$::block getInsts] {
    if {[string match spare_g*_diode* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend diodes $inst
    }
  }
  return $diodes
}

proc violating_nets {path} {
  set nets {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  return [lsort -unique $nets]
}

proc net_center {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set edited_nets [dict keys $touched]
set antenna_report [file join $folder antenna.rpt]
set diodes_used {}
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $antenna_report]
  puts $report [format "%-20s %d violations" "antenna round $round" $violations]
  if {$violations == 0} {
    break
  }
  set nets [violating_nets $antenna_report]
  if {![llength $nets]} {
    error "rev2: $violations antenna violations, but no net named in $antenna_report"
  }
  set touched [dict create]
  global_route -start_incremental
  foreach name $nets {
    set net [find_net $name]
    lassign [net_center $net] x y
    set best ""
    set best_distance 1e30
    foreach diode [free_diodes] {
      lassign [$diode getLocation] diode_x diode_y
      set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "rev2: no free spare diode for $name"
    }
    attach $best A $net
    lappend diodes_used [$best getName]
    lappend edited_nets $name
    puts $report [format "antenna diode        %s on %s (%.1f um)" [$best getName] $name [um $best_distance]]
  }
  destroy_wires [dict keys $touched]
  global_route -end_incremental
  route_changed
  check_cells "after antenna round $round"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc [file join $folder drc_check.rpt]
foreach path [list [file join $folder drc.rpt] [file join $folder drc_check.rpt] $antenna_report] {
  if {[file size $path] > 0} {
    close $report
    error "rev2: [file tail $path] is not empty"
  }
}
check_cells "at the end"

# Nets whose wires changed: those of the edits and of the diodes, and
# neighbours that the router moved aside
set end_lengths [wire_lengths]
set rerouted {}
dict for {name length} $end_lengths {
  if {![dict exists $start_lengths $name] || [dict get $start_lengths $name] != $length} {
    lappend rerouted $name
  }
}
dict for {name length} $start_lengths {
  if {![dict exists $end_lengths $name]} {
    lappend rerouted $name
  }
}
set handle [open [file join $folder rerouted.txt] w]
puts $handle [join [lsort $rerouted] \n]
close $handle
puts $report [format "%-20s %d" "nets edited" [llength [lsort -unique $edited_nets]]]
puts $report [format "%-20s %d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-20s %d" "spare diodes used" [llength $diodes_used]]
close $report

save_stage fill

# ----------------------------------------------------------------------------
# Paths through the new logic
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set gate_pins {}
set register_pins {}
set register_outputs {}
foreach name $rev2_spares {
  set inst [find_inst $name]
  if {[string match *_flop* [$inst getName]]} {
    lappend register_pins [get_pins [$inst getName]/D]
    lappend register_outputs [get_pins [$inst getName]/Q]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gate_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

set paths [open [file join $folder new_logic_worst.txt] w]
file delete [file join $folder new_logic_paths.rpt]
foreach {label option points} [list through -through $gate_pins to -to $register_pins from -from $register_outputs] {
  if {![llength $points]} {
    continue
  }
  foreach {delay corner} {max slow min fast} {
    set found [find_timing_paths $option $points -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $found]} {
      set path_end [lindex $found 0]
      set line [format "%-8s %-4s %-4s slack %7.3f ns  %s -> %s" $label $delay $corner \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
      puts $paths $line
      puts "rev2: $line"
    }
  }
}
foreach {delay corner} {max slow min fast} {
  if {[llength $gate_pins]} {
    report_checks -through $gate_pins -path_delay $delay -scenes $corner -fields {fanout capacitance slew} \
      -digits 3 >> [file join $folder new_logic_paths.rpt]
  }
  if {[llength $register_pins]} {
    report_checks -to $register_pins -path_delay $delay -scenes $corner -fields {fanout capacitance slew} \
      -digits 3 >> [file join $folder new_logic_paths.rpt]
  }
}
close $paths
