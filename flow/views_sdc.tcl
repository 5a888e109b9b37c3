# ============================================================================
# views_sdc.tcl: constraints of one mode with plain values
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
set mode $::env(MODE)

# Both corners are loaded, so that the reference register of each port
# budget is the one nearest the mean clock arrival at every corner.
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db [file join $views_input tgs.odb]
read_spef [file join $views_dir tgs_slow.spef]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set path [file join $views_dir tgs_$mode.sdc]
write_sdc -digits 6 $path

# write_sdc names the slow library in set_driving_cell, which a session at
# the fast corner cannot find, so the name is taken out.
set handle [open $path]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $path w]
puts -nonewline $handle $text
close $handle
