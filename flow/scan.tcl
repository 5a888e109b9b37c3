# ============================================================================
# scan.tcl: every flop swapped to the scan flop
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The flop is made again under its own name, because the database swaps a
# master only for one with the same pins. SCD is looped to the flop's own Q
# until the chains are stitched, which keeps a constant net from spanning
# the die and leaves the flop holding its state if scan_en rises.
set swapped [dict create]
set hold_nets 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $flop_pattern $master] || $master eq $scan_flop} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "scan_hold_$hold_nets"]
    incr hold_nets
    [$flop findITerm Q] connect $net
    dict set nets Q $net
  }
  [$flop findITerm SCD] connect [dict get $nets Q]
  [$flop findITerm SCE] connect $scan_enable
  dict incr swapped $master
}

# ----------------------------------------------------------------------------
# Scan flops already in the netlist
# ----------------------------------------------------------------------------

set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  incr scan_count
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  set data [$inst findITerm SCD]
  set output [[$inst findITerm Q] getNet]
  if {[$data getNet] eq "NULL" && $output ne "NULL"} {
    $data connect $output
  }
}

dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
}
puts [format "scan swap: %6d %s in all, %d new Q nets" $scan_count $scan_flop $hold_nets]
save_stage scan
