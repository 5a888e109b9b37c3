# ============================================================================
# settings.tcl: layout settings of the low-power revision 3
# ============================================================================

# Read after the base's settings (flow/settings.tcl), which hold for
# everything that this file does not name.
