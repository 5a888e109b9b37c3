# ============================================================================
# stitch.tcl: scan chains by placement and scan enable tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
load_stage spares
load_timing
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set database [ord::get_db]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_near $inst $x $y
  return $inst
}

proc port_center {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# A flop's clock is traced through buffers and clock gates to its port. The
# design has no flop on a falling edge, so any other cell on the way stops
# the run rather than leave a chain that changes edge.
set clock_of_net [dict create]
proc clock_source {net} {
  set start $net
  if {[dict exists $::clock_of_net $start]} {
    return [dict get $::clock_of_net $start]
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "stitch: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "stitch: clock of net [$start getName] passes $master [$inst getName]"
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  dict set ::clock_of_net $start $port
  return $port
}

set flops_of [dict create clk_core {} clk_trk {}]
set flop_count 0
# Spare flops join no chain, and their scan enables stay tied low.
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $spare_pattern [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_of $clock]} {
    error "stitch: flop [$inst getName] is clocked by $clock"
  }
  dict lappend flops_of $clock $inst
  incr flop_count
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# Each synchronizer's second stage follows its first in the chain, so the
# first stage's output still feeds only the second stage.
set follower [dict create]
set followers [dict create]
foreach inst [concat {*}[dict values $flops_of]] {
  if {![regexp $sync_first_pattern [$inst getName]]} {
    continue
  }
  set seconds {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp $scan_flop_pattern [[$load getMaster] getName]]} {
      lappend seconds $load
    }
  }
  if {[llength $seconds] != 1} {
    error "stitch: synchronizer [$inst getName] feeds [llength $seconds] flops"
  }
  dict set follower $inst [lindex $seconds 0]
  dict set followers [lindex $seconds 0] 1
}
puts [format "stitch: %d flops, %d synchronizer pairs, %d spare flops left out" $flop_count \
  [dict size $follower] $spare_flops]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A unit is a flop, or a synchronizer pair that stays together.
proc units_of {insts} {
  set units {}
  foreach inst $insts {
    if {[dict exists $::followers $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $::follower $inst]} {
      lappend members [dict get $::follower $inst]
    }
    lappend units [list {*}[center $inst] $members]
  }
  return $units
}

# Serpentine by bands of rows, west to east in even bands and back in odd
# ones, starting from the south edge where the scan pins are.
proc serpentine {units} {
  set band [dbu $::chain_band_um]
  set bottom [lindex [lsort -integer -index 1 $units] 0 1]
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set row [expr {($y - $bottom) / $band}]
    set along [expr {$row % 2 ? [$::core xMax] - $x : $x}]
    lappend keyed [list [expr {$row * 100000000 + $along}] $members]
  }
  set order {}
  foreach unit [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $unit 1]
  }
  return $order
}

# Core chains take regions of equal flop count from west to east.
set chains [dict create]
set units [lsort -integer -index 0 [units_of [dict get $flops_of clk_core]]]
set total [llength [dict get $flops_of clk_core]]
set chain 0
set region {}
set filled 0
foreach unit $units {
  lappend region $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= round($total * ($chain + 1) / double($core_chains))} {
    dict set chains $chain [serpentine $region]
    set region {}
    incr chain
  }
}
dict set chains $trk_chain [serpentine [units_of [dict get $flops_of clk_trk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

file mkdir [file join $build_dir stitch]
set handle [open [file join $build_dir stitch chains.tsv] w]
puts $handle "chain\tposition\tclock\tinstance"
dict for {chain order} $chains {
  set clock [expr {$chain == $trk_chain ? "clk_trk" : "clk_core"}]

  # Input buffer at the scan_in pin
  set port "scan_in\[$chain\]"
  set input [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  new_buffer $scan_port_buffer "scan_in_buffer_$chain" {*}[port_center $port] \
    [[$block findBTerm $port] getNet] $input

  set position 0
  foreach flop $order {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $input
    set input [[$flop findITerm Q] getNet]
    puts $handle "$chain\t$position\t$clock\t[$flop getName]"
    incr position
  }

  # The RTL drives scan_out low, which the last flop's output replaces
  set port "scan_out\[$chain\]"
  set terminal [$block findBTerm $port]
  set tied [$terminal getNet]
  $terminal disconnect
  remove_unloaded $tied
  set output [odb::dbNet_create $block $port]
  $terminal connect $output
  new_buffer $scan_port_buffer "scan_out_buffer_$chain" {*}[port_center $port] $input $output

  set last [lindex $order end]
  if {[regexp $sync_first_pattern [$last getName]]} {
    error "stitch: chain $chain ends on synchronizer stage [$last getName]"
  }
  puts [format "stitch: chain %d  %-8s %5d flops  %s to %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
}
close $handle

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Repair built a deep tree on scan_en for the functional clock. It is taken
# out, and a tree of fanout 8 is grown from the enable pins, grouping them
# in the order of a Hilbert curve so that every group is compact.
set enable_port [[$block findBTerm scan_en] getNet]
set old_cells {}
set old_nets {}
set sinks {}
set front [list $enable_port]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        lappend sinks $iterm
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend old_cells $inst
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        lappend old_nets $output
        lappend next $output
      } else {
        error "stitch: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set front $next
}

set enable_pins 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && ![regexp $spare_pattern [$inst getName]]} {
    incr enable_pins
  }
}
if {$enable_pins != [llength $sinks]} {
  error "stitch: scan_en reaches [llength $sinks] of $enable_pins enable pins"
}

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set span [expr {max([$core dx], [$core dy])}]
set items {}
foreach iterm $sinks {
  lassign [center [$iterm getInst]] x y
  set cell_x [expr {int(1023.0 * ($x - [$core xMin]) / $span)}]
  set cell_y [expr {int(1023.0 * ($y - [$core yMin]) / $span)}]
  lappend items [list [hilbert_index 10 $cell_x $cell_y] $x $y $iterm]
}
set items [lsort -integer -index 0 $items]

set level 0
set tree_buffers 0
while {[llength $items] > $scan_enable_fanout} {
  incr level
  set count [llength $items]
  set groups [expr {($count + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  set master [expr {$level == 1 ? $scan_enable_leaf : $scan_enable_buffer}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $items [expr {$group * $count / $groups}] \
      [expr {($group + 1) * $count / $groups - 1}]]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group"]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member key x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set inst [odb::dbInst_create $block [$database findMaster $master] "scan_enable_buffer_${level}_$group"]
    [$inst findITerm X] connect $net
    place_near $inst $x $y
    lappend next [list [lindex $members 0 0] $x $y [$inst findITerm A]]
    incr tree_buffers
  }
  set items $next
}

# Port buffer
set root [odb::dbNet_create $block scan_enable_root]
foreach item $items {
  [lindex $item 3] connect $root
}
new_buffer $scan_enable_buffer scan_enable_port_buffer {*}[port_center scan_en] $enable_port $root
incr tree_buffers
puts [format "stitch: scan_en tree of %d buffers in %d levels under the port buffer, replacing %d cells" \
  $tree_buffers $level [llength $old_cells]]

# ----------------------------------------------------------------------------
# Legal placement and repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Tree check
# ----------------------------------------------------------------------------

set front [list $enable_port]
set depth 0
set widest 0
set reached 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
        continue
      }
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          lappend next [$pin getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next]} {
    incr depth
  }
  set front $next
}
puts [format "stitch: scan_en reaches %d enable pins through %d buffer levels, fanout at most %d" \
  $reached $depth $widest]
if {$reached != $enable_pins || $widest > $scan_enable_fanout} {
  error "stitch: scan_en tree check failed"
}

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report [file join $build_dir stitch timing.rpt]

save_stage stitch
write_verilog [file join $build_dir stitch tgs.v]
