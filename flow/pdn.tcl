# ============================================================================
# pdn.tcl: rails, top-metal straps and SRAM grids
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage taps

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 \
  -width $tm1_width_um -pitch $tm1_pitch_um -offset $tm1_offset_um
add_pdn_stripe -grid core -layer TopMetal2 \
  -width $tm2_width_um -pitch $tm2_pitch_um -offset $tm2_offset_um
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! out as upright Metal4 bars over
# their whole height. Metal5 straps cross every bar and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 \
  -width $sram_m5_width_um -pitch $sram_m5_pitch_um -offset $sram_m5_offset_um
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
