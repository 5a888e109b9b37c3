# ============================================================================
# final.tcl: final checks, views and signed-off-corner timing
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_backend [file join $build_dir fill]
load_tree_timing
set folder [file join $build_dir final]
file mkdir $folder

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file [file join $folder antenna.rpt]
detailed_route -check_only -output_drc [file join $folder drc.rpt]
report_design_area

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so every view is written first.
write_verilog -remove_cells $fill_cells [file join $folder tgs.v]
save_stage final

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_clock_skew > [file join $folder skew.rpt]
write_corner_timing [file join $folder timing.rpt] final
