# ============================================================================
# synth.tcl: gatesyn synthesis of tgs at the slow corner
# ============================================================================

# Arguments: output folder, constraints, then the RTL files in order
set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set top          tgs
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, because the first Liberty file sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, so synthesis must not use
# them as enable flops. Latches, tri-state drivers and delay cells have no
# place in the mapped logic.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
set_reset_inputs {rst_core_n rst_trk_n}

# Registers keep their names and polarity, constant and equal ones included,
# so that the sign-off comparison with the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Paths between registers are built 5% longer than the constraints' derate,
# as margin for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# Instantiated clock gates stay, also where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                             > $out_dir/results.txt
report_cell_usage                          > $out_dir/cells.txt
report_design_area                         > $out_dir/area.txt
report_estimate -path_count 4              > $out_dir/estimate.txt
report_checks -path_count 1000 -format end > $out_dir/endpoints.txt
report_checks -path_count 10               > $out_dir/paths.txt
report_memories                            > $out_dir/memories.txt
report_self_check                          > $out_dir/self_check.txt

# Cell counts with and without buffers, by the definition of the sign-off
# size check (buffers and tie cells aside)
set count_all       0
set count_buffers   0
set count_inverters 0
set count_ties      0
set count_macros    0
set count_gates     0
foreach cell [get_cells *] {
  incr count_all
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr count_macros
  } elseif {[get_property $cell is_buffer]} {
    incr count_buffers
  } elseif {[get_property $cell is_inverter]} {
    incr count_inverters
  } elseif {[string match sg13g2_tie* $master]} {
    incr count_ties
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr count_gates
  }
}
set count_registers [expr {[llength [all_registers -cells]] - $count_macros}]

set handle [open $out_dir/counts.txt w]
puts $handle [format "%-28s %10d" "cells"                  $count_all]
puts $handle [format "%-28s %10d" "cells without buffers"  [expr {$count_all - $count_buffers - $count_ties}]]
puts $handle [format "%-28s %10d" "buffers"                $count_buffers]
puts $handle [format "%-28s %10d" "inverters"              $count_inverters]
puts $handle [format "%-28s %10d" "tie cells"              $count_ties]
puts $handle [format "%-28s %10d" "registers"              $count_registers]
puts $handle [format "%-28s %10d" "clock gates"            $count_gates]
puts $handle [format "%-28s %10d" "macros"                 $count_macros]
close $handle

# Area by module. Registers, macros and clock gates keep their module's path
# in the flat netlist. Other cells go to the module whose register and macro
# inputs they feed, and logic that feeds several modules goes to the first in
# name order, so the split is an estimate.
set owner   [dict create]
set members [dict create]
foreach cell [get_cells *] {
  set name  [get_full_name $cell]
  set parts [split $name .]
  if {[llength $parts] > 1} {
    dict set owner $name [lindex $parts 0]
    dict lappend members [lindex $parts 0] $cell
  }
}
set worst_slack [dict create]
foreach module [lsort [dict keys $members]] {
  set pins {}
  foreach cell [dict get $members $module] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  dict set worst_slack $module $worst
  foreach cell [get_fanin -to $pins -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $owner $name]} {
      dict set owner $name $module
    }
  }
}

set by_module [dict create]
foreach cell [get_cells *] {
  set name   [get_full_name $cell]
  set module (top)
  if {[dict exists $owner $name]} {
    set module [dict get $owner $name]
  }
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {![dict exists $by_module $module]} {
    dict set by_module $module {0 0.0 0.0}
  }
  lassign [dict get $by_module $module] cells cell_area macro_area
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  dict set by_module $module [list $cells $cell_area $macro_area]
}

# Worst setup slack at the module's register and macro inputs, by ideal
# clocks and wires by fan-out, as report_checks gives it
set handle [open $out_dir/area_by_module.txt w]
puts $handle [format "%-24s %10s %16s %16s %12s" module cells "cell area um2" "macro area um2" "slack ns"]
set rows [lsort -index 2 -real -decreasing [lmap {module row} $by_module { list $module {*}$row }]]
foreach row $rows {
  set slack -
  if {[dict exists $worst_slack [lindex $row 0]] && [dict get $worst_slack [lindex $row 0]] < 1e29} {
    set slack [format %.3f [dict get $worst_slack [lindex $row 0]]]
  }
  puts $handle [format "%-24s %10d %16.1f %16.1f %12s" {*}$row $slack]
}
close $handle
