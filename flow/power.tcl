# ============================================================================
# power.tcl: workload power of a layout stage, typical corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set power_start [clock milliseconds]
set out $::env(POWER_OUT)
set tree_built $::env(POWER_TREE)
set parasitics $::env(POWER_PARASITICS)
set clock_gate_pattern {^sg13g2_s?lgcp_}

proc lap {step} {
  puts [format "power: %-22s %7.1f s" $step [expr {([clock milliseconds] - $::power_start) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Layout and timing view
# ----------------------------------------------------------------------------

proc read_layout {} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  if {$::env(POWER_DB) ne ""} {
    read_db $::env(POWER_DB)
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
      read_lef $lef
    }
    read_def $::env(POWER_DEF)
  }
}

# Port delays play no part in power, so the SDC is read as before the tree,
# which spares the clock arrival search of its port budgets. Case analysis
# comes off the test ports, because the timer gives a constant pin a duty
# of 0 whatever its value, and the simulation holds them low anyway.
proc read_timing {} {
  set ::clock_tree_built 0
  read_sdc $::env(POWER_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::env(RC_TCL)
}

# The power engine takes a clock pin's activity from its clock's definition
# unless its search reaches that pin from an input, and it never reaches
# the free-running trunk from the clock port. The clocks are removed, so
# that every clock pin, gated or not, takes the simulated activity. Before
# the tree the clock pins get the ideal clock's edges, 0 ns.
proc drop_clocks {} {
  if {!$::tree_built} {
    set clock_pins {}
    foreach pin [get_pins -hierarchical *] {
      if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
      }
    }
  }
  delete_clock [all_clocks]
  if {!$::tree_built && [llength $clock_pins]} {
    set_assigned_transition 0.0 $clock_pins
  }
}

# ----------------------------------------------------------------------------
# Netlist and parasitic estimate, in the layout tool
# ----------------------------------------------------------------------------

if {$::env(POWER_STEP) eq "database"} {
  read_layout
  lap "layout read"
  if {$::env(POWER_WRITE_NETLIST)} {
    write_verilog -remove_cells $fill_cells [file join $out tgs.v]
  }
  if {$parasitics in {placement global_routing}} {
    read_timing
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -$parasitics -spef_file [file join $out estimate.spef]
  }
  lap "database step done"
  exit
}

read_layout
read_timing
drop_clocks
lap "layout read"
if {$parasitics ne "none"} {
  read_spef $::env(POWER_SPEF)
}
lap "parasitics read"

# ----------------------------------------------------------------------------
# Activity of every net from the workload simulation
# ----------------------------------------------------------------------------

# The simulator writes one entry per net of the block, so each net's toggle
# count and time high are given to every pin on it.
set handle [open $::env(POWER_SAIF)]
set duration 0
set unit_ns 0.0
set activity [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)} $line -> name high unknown toggles]} {
    dict set activity [string map {\\ {}} $name] [list $toggles $high $unknown]
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)} $line -> count unit]} {
    set unit_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  }
}
close $handle
if {$duration == 0 || $unit_ns == 0.0 || [dict size $activity] == 0} {
  error "power: $::env(POWER_SAIF) holds no duration, time unit or nets"
}
set run_ns [expr {$duration * $unit_ns}]
puts [format "power: workload of %.3f ns, %d nets simulated" $run_ns [dict size $activity]]

set pins_annotated 0
set pins_unknown 0
set missing {}
set annotated {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  set key [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $key]} {
    lappend missing $key
    continue
  }
  lassign [dict get $activity $key] toggles high unknown
  if {$unknown > 0} {
    incr pins_unknown [llength $pins]
  }
  set density [expr {$toggles / $run_ns}]
  set_power_activity -pins $pins -density $density -duty [expr {double($high) / $duration}]
  lappend annotated $pins [expr {1e9 * $density}]
  incr pins_annotated [llength $pins]
}
# An open inverted output of a register carries the complement of its
# true output, which the engine would otherwise derive from the data input
# (an enabled register's input toggles more often than its output).
foreach pin [get_pins -quiet -hierarchical */Q_N] {
  if {[$pin net] ne "NULL"} continue
  set true_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == Q"]
  if {![llength $true_pin] || [set net [$true_pin net]] eq "NULL"} continue
  set key [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $key]} continue
  lassign [dict get $activity $key] toggles high
  set density [expr {$toggles / $run_ns}]
  set_power_activity -pins $pin -density $density -duty [expr {1.0 - double($high) / $duration}]
  lappend annotated $pin [expr {1e9 * $density}]
  incr pins_annotated
}

foreach port [all_inputs -no_clocks] {
  set key [get_full_name $port]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] toggles high
    set_power_activity -input_ports $port -density [expr {$toggles / $run_ns}] \
      -duty [expr {double($high) / $duration}]
  }
}
lap "activity annotated"

# A net that the simulation did not see means that the netlist and the
# layout differ, and its pins would fall back to a guessed activity.
if {[llength $missing]} {
  error "power: [llength $missing] nets with pins have no simulated activity, such as [lrange $missing 0 4]"
}

# Every annotated pin must carry its simulated activity into the power
# engine. Pins that its search never visits, such as SRAM read data behind
# a clock-to-output arc, would count as idle.
set wrong {}
foreach {pins expected} $annotated {
  foreach pin $pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user" || abs($density - $expected) > 1e-4 * $expected} {
      lappend wrong "[get_full_name $pin] ($density, $origin)"
    }
  }
}
if {[llength $wrong]} {
  error "power: [llength $wrong] pins lost their simulated activity, such as [lrange $wrong 0 2]"
}
lap "activity checked"

# ----------------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open [file join $out instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
set instances 0
set pins_total 0
set clock_gates {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  incr pins_total [llength [get_pins -of_objects $inst]]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set totals [lmap sum $totals value $power {expr {$sum + $value}}]
  incr instances
  if {[regexp $clock_gate_pattern $cell]} {
    lappend clock_gates $inst
  }
}
close $table
lap "instances written"

# ----------------------------------------------------------------------------
# Least active clock gate
# ----------------------------------------------------------------------------

# The least active gate is shown beside its input clock, as evidence that
# a branch that is mostly off costs next to nothing.
set quietest ""
set quietest_density Inf
foreach gate $clock_gates {
  lassign [get_property [get_pins -of_objects $gate -filter "direction == output"] activity] density
  if {$density < $quietest_density} {
    set quietest $gate
    set quietest_density $density
  }
}
set gate_lines {}
if {$quietest ne ""} {
  lassign [get_property [get_pins -of_objects $quietest -filter "name == CLK"] activity] clock_density
  set branch_watts 0.0
  set branch_cells 0
  set pins [get_pins -of_objects $quietest -filter "direction == output"]
  while {[llength $pins]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set branch_watts [expr {$branch_watts + [lindex [sta::instance_power $cell $scene] 3]}]
      incr branch_cells
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set pins $next
  }
  lappend gate_lines [format "clock gates           %d" [llength $clock_gates]]
  lappend gate_lines [format "least active gate     %s" [string map {\\ {}} [get_full_name $quietest]]]
  lappend gate_lines [format "  clock in            %.4g toggles per second" $clock_density]
  lappend gate_lines [format "  gated clock         %.4g toggles per second, %.2f%% of its clock" \
    $quietest_density [expr {100.0 * $quietest_density / $clock_density}]]
  lappend gate_lines [format "  branch              %d cells, %.2f uW" $branch_cells [expr {1e6 * $branch_watts}]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open [file join $out summary.txt] w]
puts $handle [format "stage                 %s" $::env(POWER_LABEL)]
puts $handle [format "parasitics            %s" $parasitics]
puts $handle [format "clock edges           %s" [expr {$tree_built ? "from the tree as built" : "ideal, 0 ns"}]]
puts $handle [format "workload              %.3f ns" $run_ns]
puts $handle [format "instances             %d" $instances]
puts $handle [format "pins annotated        %d, %d of them unknown at some time" $pins_annotated $pins_unknown]
puts $handle [format "pins left open        %d" [expr {$pins_total - $pins_annotated}]]
puts $handle [format "power                 %.3f mW" [expr {1e3 * [lindex $totals 3]}]]
puts $handle [format "  internal            %.3f mW" [expr {1e3 * [lindex $totals 0]}]]
puts $handle [format "  switching           %.3f mW" [expr {1e3 * [lindex $totals 1]}]]
puts $handle [format "  leakage             %.3f mW" [expr {1e3 * [lindex $totals 2]}]]
foreach line $gate_lines {
  puts $handle $line
}
close $handle
report_power -digits 3 > [file join $out report_power.txt]
lap "summary written"
