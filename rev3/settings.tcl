# ============================================================================
# settings.tcl: layout settings of the low-power revision 3
# ============================================================================

# Read after the base's settings (flow/settings.tcl), which hold for
# everything that this file does not name.

# ----------------------------------------------------------------------------
# ECO on sign-off's parasitics
# ----------------------------------------------------------------------------

# The routed database is sized once more on the parasitics extracted as
# sign-off extracts them, aiming this far past zero, as for the grade.
set route_eco_setup_margin_ns 0.05
