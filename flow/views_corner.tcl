# ============================================================================
# views_corner.tcl: SPEF and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)
read_corner $corner

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The corner's SPEF is extracted as sign-off extracts the layout, at the
# corner's RC (views.mk), so the model is written from the parasitics that
# sign-off times.
read_spef [file join $views_dir tgs_$corner.spef]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model's constraints have no driving cell, because one on the clock
# ports would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name tgs_$corner -cell_name tgs [file join $views_dir tgs_$corner.lib]
