# ============================================================================
# spare_synth.tcl: gatesyn mapping of a patch onto spare cell types
# ============================================================================

# Arguments: output netlist, patch module, then the spare cell types
set out_file [lindex $argv 0]
set source   [lindex $argv 1]
set types    [lrange $argv 2 end]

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

read_rtl -top spare_patch $source
synthesize -goal area
write_netlist -noattr $out_file
report_cell_usage
