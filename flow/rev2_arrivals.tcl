# ============================================================================
# rev2_arrivals.tcl: arrival at every net of revision 1, extracted
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend $::env(REV2_BASE)
load_tree_timing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Latest arrival at each signal net's driver at the slow corner, which the
# spare placement takes as the start of the patch's inputs
set handle [open $::env(REV2_ARRIVALS) w]
puts $handle "net\tarrival_ns\tslack_ns"
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts $handle [format "%s\t%.3f\t%.3f" [$net getName] $arrival [get_property $pin slack_max]]
}
close $handle
