# ============================================================================
# views_readback.tcl: LEF and timing model read back around a wrapper
# ============================================================================

source [file join [file dirname [info script]] views.tcl]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef [file join $views_dir tgs.lef]
read_liberty $::env(MODEL_LIB)

# Sign-off drives every input of the block, clocks included, through a
# buffer of the cell library. The comparison with sign-off reads the model
# driven the same way, with that library loaded beside it.
if {[info exists ::env(DRIVE_LIB)]} {
  read_liberty $::env(DRIVE_LIB)
}

read_verilog [file join $views_dir wrapper.v]
link_design tgs_wrapper

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster tgs]
if {$master eq "NULL"} {
  error "views: no macro tgs in the abstract"
}
set layers {}
foreach term [$master getMTerms] {
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      dict incr layers "[$term getSigType] [[$box getTechLayer] getName]"
    }
  }
  if {!$shapes} {
    error "views: pin [$term getName] has no shape in the abstract"
  }
}
puts [format "abstract: %.2f x %.2f um, %d pins" [expr {[$master getWidth] / 1000.0}] \
  [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
dict for {key count} $layers {
  puts "abstract: $key $count shapes"
}
foreach supply {POWER GROUND} {
  if {![dict exists $layers "$supply TopMetal2"]} {
    error "views: no $supply pin on TopMetal2 in the abstract"
  }
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# The model's arcs carry no derate. The constraints derate them at the top
# as they derate the block's own cells.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3
write_port_timing $::env(PORT_TIMING)
