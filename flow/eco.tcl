# ============================================================================
# eco.tcl: functional patch of the routed database
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend $::env(ECO_BASE)
load_tree_timing
set_routing_layers -signal $signal_layers
set folder [file join $build_dir eco]
file mkdir $folder
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open [file join $folder eco.rpt] w]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Every net whose pins change loses its wires and is routed again
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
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

# Unchanged cells keep their place and size: they are locked for placement
# and untouchable for repair, and get their own status back at the end.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set filler_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
remove_fillers
puts $report "fillers removed      $filler_count"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set added {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach {pin net} $pins {
    attach $inst $pin [find_net $net]
  }
}

foreach rewire $eco_rewires {
  lassign $rewire name pin net
  attach [find_inst $name] $pin [find_net $net]
}

set removed 0
foreach name $eco_dead {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set registers {}
foreach register $eco_registers {
  lassign $register name master data reset output
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  lappend registers $inst
  attach $inst D [find_net $data]
  attach $inst RESET_B [find_net $reset]
  attach $inst Q [find_net $output]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# A new cell starts at the middle of the drivers of its inputs and the loads
# of its output, over a few rounds for cells that connect only to each other,
# and is then legalized into free sites around that point. Nets of many pins
# and the clock, reset and scan pins are left out, so that a long net does
# not pull a cell away.
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set placed [dict create]
for {set round 0} {$round < 12} {incr round} {
  set moved {}
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 40
          || [[$iterm getMTerm] getName] in {RESET_B SCE SCD CLK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
          continue
        }
        if {[dict exists $added_names [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        if {[[$neighbour getMaster] isBlock]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      lappend moved [$inst getName]
    }
  }
  foreach name $moved {
    dict set placed $name 1
  }
}
# Cells that connect only to each other start at the middle of the others
set xs {}
set ys {}
foreach inst $added {
  if {[dict exists $placed [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A new register joins the nearest leaf of the ungated core tree that has
# fanout room. A leaf is ungated when its buffers lead back to clk_core
# without a clock gate.
proc ungated_core_leaf {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getName] eq "clk_core"}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq "clk_core"} {
      return 1
    }
  }
}

proc sink_count {net} {
  return [expr {[$net getITermCount] - 1}]
}

# A leaf that also feeds an SRAM's clock through a buffer chain arrives
# early, since the tree balances the macro's clock pin, not the leaf. A
# register on such a leaf missed hold by 0.193 ns into the next register
# of the scan chain, so these leaves are left out.
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]] && [ungated_core_leaf $net]
      && [register_leaf $net]} {
    lappend leaves $net
  }
}
puts $report "ungated core leaves  [llength $leaves]"

set clock_reach_um 40.0
set moved_to_leaf 0

# Box of a leaf's driver and sinks
proc leaf_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The spare flops fill some leaves near the claim unit, so the nearest leaf
# with room can lie 450 um away, and such a wire broke the 150 ps clock pin
# slew. A register joins the leaf with room whose box of driver and sinks is
# nearest, and moves into that box when it lies outside by more than the
# reach, since its data paths have slack to spare.
foreach inst $registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    if {[sink_count $net] >= $cluster_size} {
      continue
    }
    lassign [leaf_box $net] x_low y_low x_high y_high
    set distance [expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$inst getName]"
  }
  if {$best_distance > [dbu $clock_reach_um]} {
    lassign [leaf_box $best] x_low y_low x_high y_high
    $inst setLocation [expr {min(max($x, $x_low), $x_high)}] [expr {min(max($y, $y_low), $y_high)}]
    incr moved_to_leaf
  }
  set before [sink_count $best]
  [$inst findITerm CLK] connect $best
  touch $best
  puts $report [format "clock leaf %-40s sinks %d -> %d  for %s (%.1f um)" \
    [$best getName] $before [sink_count $best] [$inst getName] [um $best_distance]]
}
puts $report "registers moved into their leaf's box  $moved_to_leaf"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each new register takes its reset from the net of the reset buffer tree
# that is nearest to it and has fanout room, as the tree builder left it.
proc buffer_tree {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc nearest_with_room {nets inst limit} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [expr {[$net getITermCount] - 1}] >= $limit} {
      continue
    }
    lassign [[$driver getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach inst $registers {
  set tree [buffer_tree [[$inst findITerm RESET_B] getNet]]
  set best [nearest_with_room $tree $inst $scan_enable_fanout]
  if {$best ne ""} {
    attach $inst RESET_B $best
  }
}

# Likewise every other input of a new cell that an existing net of a buffer
# tree feeds takes the tree's nearest net with room.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [string match eco_* [$net getName]] || [[$iterm getMTerm] getName] in {RESET_B SCE SCD CLK}} {
      continue
    }
    set tree [buffer_tree $net]
    if {[llength $tree] < 2} {
      continue
    }
    set best [nearest_with_room $tree $inst $scan_enable_fanout]
    if {$best ne "" && $best ne $net} {
      attach $inst [[$iterm getMTerm] getName] $best
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The new registers go into the chain between two neighbouring flops of the
# claim unit, in their own order, each enabled from a scan enable net near it
# with fanout room.
# Spare flops hold their scan enables on tie nets, which stay out of this.
set enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {[string match spare_g* [$inst getName]]} {
    continue
  }
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}

if {[llength $eco_scan]} {
  lassign $eco_scan chain after before order
  set next [find_inst $before]
  set link [[$next findITerm SCD] getNet]
  foreach name $order {
    set inst [find_inst $name]
    attach $inst SCD $link
    set link [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    dict for {name net} $enable_nets {
      if {[sink_count $net] >= $scan_enable_fanout} {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    attach $inst SCE $best
  }
  attach $next SCD $link
  puts $report "scan chain $chain: [llength $order] registers between $after and $before"
}

global_connect

# ----------------------------------------------------------------------------
# Legalization and repair of the changed logic
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# The middle of a cell's neighbours leaves long wires where a cone of new
# cells runs between distant fixed cells, and repair then buffers them.
# Global placement of the new logic alone, with every other cell fixed,
# shortens those wires. The new registers stay in their clock leaf's box.
foreach register $registers {
  $register setPlacementStatus LOCKED
}
global_placement -incremental
foreach register $registers {
  $register setPlacementStatus PLACED
}
detailed_placement

set xs {}
set ys {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend xs [um $x]
  lappend ys [um $y]
}
puts $report [format "new cells placed     x %.0f to %.0f um, y %.0f to %.0f um" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance} -digits 3 > [file join $folder placed_paths.rpt]
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose

# Cells that repair added are new too, and their nets are routed anew
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    if {![dict exists $added_names [$inst getName]]} {
      dict set added_names [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          touch [$iterm getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

puts $report "cells added          [dict size $added_names]"
puts $report "cells removed        $removed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again    $rerouted"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc [file join $folder drc.rpt] \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -or_seed $route_seed \
  -verbose 1

# Rerouted long nets can break the antenna rule again, so repair and route
# until none is left.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file [file join $folder antenna.rpt]]
  puts $report "antenna round $round: $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin_pct
  detailed_route \
    -output_drc [file join $folder drc.rpt] \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -or_seed $route_seed \
    -verbose 1
}
close $report

save_stage drt
