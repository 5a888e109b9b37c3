# ============================================================================
# settings.tcl: layout settings of the 180 MHz speed grade
# ============================================================================

# Read after the base's settings (flow/settings.tcl), which hold for
# everything that this file does not name. The outline, channels, macro
# sites and pin places are the base's own (FOOTPRINT_FROM in grade.mk).

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The dual-port claim table gives its read data 5.56 ns after its clock at
# the slow corner, derate included, into registers with no logic between,
# so it needs most of the 0.8 ns lead that the base aims at and got only
# 0.1 ns of in the grade's first tree. More rounds of measured feeds, and
# the best tap tried, bring each macro nearer the target.
set macro_clock_rounds    8
set macro_clock_keep_best 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup reads about 0.07 ns worse at sign-off than at global route in the
# base; the grade's repair aims 0.10 ns past zero to keep that in hand.
set setup_margin_ns       0.10
