# ============================================================================
# spare_synth.tcl: gatesyn mapping of a patch onto spare cell types
# ============================================================================

# Arguments: output netlist, patch module, its constraints (the arrival of
# each input), then the spare cell types
set out_file    [lindex $argv 0]
set source      [lindex $argv 1]
set constraints [lindex $argv 2]
set types       [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Every cell but the spare types is barred, tie cells and buffers included
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $types [get_name $cell]] < 0} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

# Built for delay, so that the late inputs enter the last stages
read_rtl -top spare_patch $source
read_sdc $constraints
synthesize -goal speed
write_netlist -noattr $out_file
report_cell_usage
