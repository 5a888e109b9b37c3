# ============================================================================
# paths_by_group.tcl: failing and near-failing endpoints of one stage by
# register group, for the closure records
# ============================================================================

# STAGE names the stage folder, PATHS_REPORT the output file and
# PATHS_WINDOW_NS the slack up to which endpoints are listed.
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set stage $::env(STAGE)
load_backend [file join $build_dir $stage]
load_tree_timing
if {[lsearch {grt drt fill final} $stage] >= 0} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set window [expr {[info exists ::env(PATHS_WINDOW_NS)] ? $::env(PATHS_WINDOW_NS) : 0.0}]

set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $window] {
  set group [register_group [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set check [expr {[string match */RESET_B [get_full_name [get_property $path_end endpoint]]] ? "recovery" : "setup"}]
  set start [get_full_name [get_property $path_end startpoint]]
  regsub -all {\[[0-9]+\]} $start {} start
  regsub -all {\$.*$} $start {} start
  set key "$group|$check"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 $start]
  }
  lassign [dict get $groups $key] worst count first
  if {$slack < $worst} {
    set worst $slack
    set first $start
  }
  dict set groups $key [list $worst [incr count] $first]
}
set rows {}
dict for {key value} $groups {
  lassign [split $key |] group check
  lappend rows [list [lindex $value 0] [lindex $value 1] $check $group [lindex $value 2]]
}
set handle [open $::env(PATHS_REPORT) w]
puts $handle [format "%10s %6s %-9s %-52s %s" "slack (ns)" count check endpoint "worst startpoint"]
foreach row [lsort -real -index 0 $rows] {
  puts $handle [format "%10.3f %6d %-9s %-52s %s" {*}$row]
}
close $handle
