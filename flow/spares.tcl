# ============================================================================
# spares.tcl: spare cell groups placed and tied
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
load_stage detail
set_routing_layers -signal $signal_layers
source [file join $build_dir spares sites.tcl]

set block [ord::get_db_block]
set database [ord::get_db]
set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} {
  error "spares: no net $spare_clock"
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

# Each group has its own tie cells, at most spare_tie_fanout inputs on each,
# so that a later change can free one input without touching another group.
proc tie_pin {group level iterm} {
  upvar #0 tie_state state
  set key "$group $level"
  if {![dict exists $state $key] || [lindex [dict get $state $key] 1] >= $::spare_tie_fanout} {
    set count [expr {[dict exists $state count,$key] ? [dict get $state count,$key] : 0}]
    set kind [expr {$level ? "tiehi" : "tielo"}]
    set name [format "spare_g%03d_%s%d" $group $kind $count]
    set master [expr {$level ? $::spare_tie_high : $::spare_tie_low}]
    set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
    set net [odb::dbNet_create $::block [format "spare_g%03d_%s%d" $group [expr {$level ? "high" : "low"}] $count]]
    [$inst findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    $inst setLocation [dbu $::site_x] [dbu $::site_y]
    $inst setPlacementStatus PLACED
    lappend ::spare_insts $inst
    lappend ::spare_tie_nets $net
    dict set state count,$key [expr {$count + 1}]
    dict set state $key [list $net 0]
  }
  lassign [dict get $state $key] net loads
  $iterm connect $net
  dict set state $key [list $net [expr {$loads + 1}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set tie_state [dict create]
set spare_insts {}
set spare_tie_nets {}
set group 0
foreach site $spare_sites {
  lassign $site site_x site_y
  foreach kind $spare_group_kinds {
    lassign $kind name master count low high
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$database findMaster $master] \
        [format "spare_g%03d_%s%d" $group $name $index]]
      $inst setLocation [dbu $site_x] [dbu $site_y]
      $inst setPlacementStatus PLACED
      foreach pin $low {
        tie_pin $group 0 [$inst findITerm $pin]
      }
      foreach pin $high {
        tie_pin $group 1 [$inst findITerm $pin]
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
      }
      lappend spare_insts $inst
    }
  }
  incr group
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The spares are legalized among the placed cells and then fixed. The
# registers stay free of dont_touch, since the clock tree builder must be
# able to hang them on a leaf.
detailed_placement
check_placement -verbose
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  if {![string match *_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [dict create]
foreach inst $spare_insts {
  dict incr counts [[$inst getMaster] getName]
}
set handle [open [file join $build_dir spares spares.rpt] w]
puts $handle [format "groups %d" $group]
dict for {master count} $counts {
  puts $handle [format "%-20s %5d" $master $count]
}
close $handle
puts [format "spares: %d groups, %d cells with ties" $group [llength $spare_insts]]

save_stage spares
