# ==============================================================================
# tgs_180.toml: sign-off configuration of the 180 MHz speed grade of the base
# ==============================================================================

# The grade's limits differ from the base's only in the clk_core period of
# the functional mode. Supply feed points, macros, scan, netlist structure,
# crossings and decks are the base's own files.
include = ["signoff/tgs_180.limits.toml", "signoff/tgs.power.toml", "signoff/tgs.settings.toml"]
name    = "tgs_180"
design  = "grade/design.json"

[vars]
grade = "build/g180"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The grade is built from the frozen RTL in a folder of its own, from
# synthesis at its clock to the merged GDS.
[files]
synth = "$grade/synth/tgs.v"
def   = "$grade/final/tgs.def"
gds   = "$grade/final/tgs.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tgs_180_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgs_shift.sdc"]
