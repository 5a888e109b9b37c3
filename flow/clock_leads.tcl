# ============================================================================
# clock_leads.tcl: SRAM clock lead on the routed database
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend $::env(LEADS_INPUT)
load_tree_timing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Late arrival of a rising clock edge at a pin, in ns
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $late]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Register and macro clock pins of clk_core
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set register_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$master isBlock]} {
      lappend macro_pins [list [$inst getName] $pin]
    } elseif {[string match sg13g2_sdfrbp* [$master getName]]} {
      lappend register_pins $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Lead over the mean register arrival, at both corners
# ----------------------------------------------------------------------------

set means {}
foreach corner {slow fast} {
  set total 0.0
  set count 0
  foreach pin $register_pins {
    set arrival [rise_arrival $pin $corner]
    if {[lindex $arrival 0] eq "clk_core"} {
      set total [expr {$total + [lindex $arrival 1]}]
      incr count
    }
  }
  dict set means $corner [expr {$total / $count}]
}

set handle [open $::env(LEADS_REPORT) w]
puts $handle [format "%-52s %10s %10s" "clk_core mean register arrival" \
  [format %.3f [dict get $means slow]] [format %.3f [dict get $means fast]]]
puts $handle [format "%-52s %10s %10s" macro "slow (ns)" "fast (ns)"]
set leads {}
foreach entry [lsort -index 0 -unique $macro_pins] {
  lassign $entry name pin
  set row [list $name]
  foreach corner {slow fast} {
    set arrival [rise_arrival $pin $corner]
    if {[lindex $arrival 0] ne "clk_core"} {
      set row {}
      break
    }
    lappend row [expr {[dict get $means $corner] - [lindex $arrival 1]}]
  }
  if {[llength $row]} {
    puts $handle [format "%-52s %10.3f %10.3f" {*}$row]
    lappend leads [lindex $row 1]
  }
}
puts $handle [format "%-52s %10.3f %10.3f" "lead at the slow corner, least and most" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
close $handle
puts "clock leads: [llength $leads] macros, [llength $register_pins] registers"
