# ============================================================================
# tgs_180_layout.sdc: layout constraints of the 180 MHz speed grade
# ============================================================================

# The base's layout constraints, scan enable left free, at the grade's
# clk_core period.
set ::tgs_core_period 5.555

source [file join [file dirname [info script]] tgs_layout.sdc]
