# ============================================================================
# cts.tcl: clock trees, early macro clocks and small clocks
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend $::env(BACKEND_INPUT)
load_timing
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
file mkdir [file join $build_dir cts]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macros are taken off clk_core while the register tree is built, and
# are hung on an upper level of it afterwards, so that they are clocked ahead
# of the registers that feed them and capture their data.
set macro_clock_pins {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
puts "macro clock pins: [llength [concat {*}[dict values $macro_clock_pins]]] on\
  [dict size $macro_clock_pins] macros"

# ----------------------------------------------------------------------------
# Root of clk_core
# ----------------------------------------------------------------------------

# The centre of the outline falls on a macro row, so the root stands in the
# control region beside the east spine, at the core's mid-height.
set spine_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $geometry_macro} {
    set spine_west [expr {max($spine_west, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set root_x [expr {[um $spine_west] + $east_spine_um + 20.0}]
set root_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
set root [insert_buffer -net clk_core -buffer_cell $clock_root_buffer \
  -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_root]

# Without dont_touch the tree builder folds the root into the tree beside
# the port, which puts the root at the west edge again.
set_dont_touch $root
puts [format "clk_core root: %s at %.1f %.1f um" [get_full_name $root] $root_x $root_y]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $cluster_size \
  -max_skew $clock_max_skew_ns

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------

# Late arrival of a rising clock edge at a pin, in ns.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $late]
  }
  return {}
}

set register_latency [mean_clock_arrival clk_core slow]
set macro_target [expr {$register_latency - $macro_clock_lead_ns}]
puts [format "clk_core mean register latency %.3f ns, macro clock target %.3f ns" \
  $register_latency $macro_target]

# Tree buffers of clk_core with room for one more load, by output arrival
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] > $cluster_size} {
    continue
  }
  set arrival [rise_arrival [get_pins [$inst getName]/X] slow]
  if {[lindex $arrival 0] ne "clk_core"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $inst [lindex $arrival 1] [um $x] [um $y]]
}
puts "tree buffers open to macro clocks: [llength $taps]"

# Each macro gets a buffer at its clock pin, fed by the tree buffer whose
# arrival, plus that buffer and its wire, comes nearest the target. Only
# tree buffers within reach are tried, and the estimate of each macro is
# corrected from its measured arrival over a few rounds.
set wire_ns_per_um 0.0003
set buffer_ns      0.15
set reach_um       1200.0
set used [dict create]
set macro_feeds [dict create]
set correction [dict create]

proc choose_tap {name pin_x pin_y} {
  set best {}
  foreach tap $::taps {
    lassign $tap inst arrival x y
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $::reach_um} {
      continue
    }
    set estimate [expr {$arrival + $::buffer_ns + $::wire_ns_per_um * $distance \
      + [dict get $::correction $name]}]
    set cost [expr {abs($estimate - $::macro_target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $estimate]
    }
  }
  return [lrange $best 1 2]
}

set count 0
dict for {name pins} $macro_clock_pins {
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  dict set correction $name 0.0
  lassign [choose_tap $name $pin_x $pin_y] tap estimate
  dict set used [$tap getName] 1

  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] \
    clk_core_macro_buffer_$count]
  set net [odb::dbNet_create $block clk_core_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm X] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  $buffer setLocation [dbu $pin_x] [dbu $pin_y]
  $buffer setPlacementStatus PLACED
  dict set macro_feeds $name [list $buffer $tap $estimate $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

set tried [dict create]
for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
  set moved 0
  dict for {name feed} $macro_feeds {
    lassign $feed buffer tap estimate pin_x pin_y
    set pin [lindex [dict get $macro_clock_pins $name] 0]
    set arrival [lindex [rise_arrival [get_pins $name/$pin] slow] 1]
    dict set tried $name $tap $arrival
    set error [expr {$arrival - $estimate}]
    if {abs($arrival - $macro_target) < 0.1} {
      continue
    }
    dict set correction $name [expr {[dict get $correction $name] + $error}]
    dict unset used [$tap getName]
    lassign [choose_tap $name $pin_x $pin_y] next estimate
    dict set used [$next getName] 1
    if {$next ne $tap} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[$next findITerm X] getNet]
      incr moved
    }
    dict set macro_feeds $name [list $buffer $next $estimate $pin_x $pin_y]
  }
  estimate_parasitics -placement
  puts "macro clock round $round: $moved feeds moved"
  if {!$moved} {
    break
  }
}

# Each round measures the tap that it leaves, so the last choice may be worse
# than one tried before. With macro_clock_keep_best, every macro goes back to
# the tried tap whose measured arrival came nearest the target, where no
# other macro holds that tap now.
if {$macro_clock_keep_best} {
  set holders [dict create]
  dict for {name feed} $macro_feeds {
    lassign $feed buffer tap
    set pin [lindex [dict get $macro_clock_pins $name] 0]
    dict set tried $name $tap [lindex [rise_arrival [get_pins $name/$pin] slow] 1]
    dict set holders $tap $name
  }
  set returned 0
  dict for {name feed} $macro_feeds {
    lassign $feed buffer tap estimate pin_x pin_y
    set best $tap
    set best_error [expr {abs([dict get $tried $name $tap] - $macro_target)}]
    dict for {candidate arrival} [dict get $tried $name] {
      set error [expr {abs($arrival - $macro_target)}]
      if {$error < $best_error && ![dict exists $holders $candidate]} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best ne $tap} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[$best findITerm X] getNet]
      dict unset holders $tap
      dict set holders $best $name
      dict set macro_feeds $name [list $buffer $best $estimate $pin_x $pin_y]
      incr returned
    }
  }
  estimate_parasitics -placement
  puts "macro clocks returned to their best tried tap: $returned"
}

# A macro far from every early tap stays late however its tap is chosen.
# With macro_clock_chain_um above 0, each macro still later than the target
# by more than macro_clock_chain_miss_ns is fed from a tap anywhere on the
# die through a chain of macro clock buffers, one every macro_clock_chain_um
# on the way, and keeps the best of a few measured candidates, or its tap.
proc chain_estimate {arrival distance} {
  set stages [expr {int($distance / $::macro_clock_chain_um) + 1}]
  return [expr {$arrival + ($stages + 1) * $::buffer_ns + $::wire_ns_per_um * $::macro_clock_chain_um}]
}

proc build_chain {buffer tap name} {
  set block [ord::get_db_block]
  lassign [$tap getLocation] x0 y0
  lassign [$buffer getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  # The first buffer stands at the tap, so that the tree sees one input
  # pin, and the others share the way to the macro's own buffer.
  set stages [expr {int($length / [dbu $::macro_clock_chain_um]) + 1}]
  set driver [$tap findITerm X]
  set cells {}
  for {set index 1} {$index <= $stages} {incr index} {
    set along [expr {$length * ($index - 1) / double($stages)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] \
      ${name}_chain_$index]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$driver getNet]
    set net [odb::dbNet_create $block ${name}_chain_net_$index]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    set driver [$cell findITerm X]
    lappend cells $cell
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$driver getNet]
  return $cells
}

proc remove_chain {buffer cells tap} {
  set input [$buffer findITerm A]
  $input disconnect
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  $input connect [[$tap findITerm X] getNet]
}

if {$macro_clock_chain_um > 0} {
  set chained 0
  set count_chain 0
  dict for {name feed} $macro_feeds {
    lassign $feed buffer tap estimate pin_x pin_y
    set pin [lindex [dict get $macro_clock_pins $name] 0]
    set arrival [lindex [rise_arrival [get_pins $name/$pin] slow] 1]
    puts [format "macro clock chain check: %s at %.3f ns, target %.3f" $name $arrival $macro_target]
    if {$arrival - $macro_target < $macro_clock_chain_miss_ns} {
      continue
    }
    # A chain takes one input pin, so any tap with room for one more load
    # serves, also one that feeds another macro.
    set ranked {}
    foreach entry $taps {
      lassign $entry inst tap_arrival x y
      if {[llength [[[$inst findITerm X] getNet] getITerms]] > $cluster_size} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      lappend ranked [list [expr {abs([chain_estimate $tap_arrival $distance] - $macro_target)}] $inst]
    }
    set best [list [expr {abs($arrival - $macro_target)}] $tap {}]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_chain_tries - 1}]] {
      set inst [lindex $candidate 1]
      set cells [build_chain $buffer $inst chain[incr count_chain]]
      estimate_parasitics -placement
      set measured [lindex [rise_arrival [get_pins $name/$pin] slow] 1]
      remove_chain $buffer $cells $tap
      puts [format "macro clock chain trial: %s from %s (%.3f ns), %d buffers, %.3f ns" $name \
        [$inst getName] [lindex [rise_arrival [get_pins [$inst getName]/X] slow] 1] [llength $cells] $measured]
      if {abs($measured - $macro_target) < [lindex $best 0]} {
        set best [list [expr {abs($measured - $macro_target)}] $inst $measured]
      }
    }
    if {[lindex $best 1] ne $tap} {
      set inst [lindex $best 1]
      build_chain $buffer $inst chain[incr count_chain]
      dict set macro_feeds $name [list $buffer $inst $estimate $pin_x $pin_y]
      incr chained
      puts [format "macro clock chain: %s from %.3f to %.3f ns (target %.3f)" $name $arrival \
        [lindex $best 2] $macro_target]
    }
  }
  if {$chained} {
    detailed_placement
  }
  estimate_parasitics -placement
  puts "macro clocks fed through a chain: $chained"
}

# Lead of every macro clock over the register mean, at both corners
set fast_latency [mean_clock_arrival clk_core fast]
set handle [open [file join $build_dir cts macro_clocks.txt] w]
puts $handle [format "%-50s %10s %10s" macro "slow (ns)" "fast (ns)"]
dict for {name pins} $macro_clock_pins {
  set row [list $name]
  foreach {corner mean} [list slow $register_latency fast $fast_latency] {
    set arrival [lindex [rise_arrival [get_pins $name/[lindex $pins 0]] $corner] 1]
    lappend row [expr {$mean - $arrival}]
  }
  puts $handle [format "%-50s %10.3f %10.3f" {*}$row]
  puts [format "macro clock lead: %-50s %7.3f %7.3f ns" {*}$row]
}
close $handle

# ----------------------------------------------------------------------------
# Small clocks
# ----------------------------------------------------------------------------

# The tree builder can leave a clock of a few registers without any buffer,
# which sign-off counts as a clock without a tree.
set small 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      set buffered 1
    }
  }
  if {!$buffered && $loads <= $small_clock_registers} {
    insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name clk_small_[incr small] -net_name clk_small_$small
  }
}
puts "small clocks given a buffer: $small"
if {$small} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_tree_timing
estimate_parasitics -placement
report_cts -out_file [file join $build_dir cts cts.rpt]
report_clock_skew >> [file join $build_dir cts cts.rpt]
write_corner_timing [file join $build_dir cts timing.rpt] cts

save_stage cts
