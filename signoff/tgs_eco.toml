# ==============================================================================
# tgs_eco.toml: sign-off configuration of the functional revision
# ==============================================================================

include = ["signoff/tgs.limits.toml", "signoff/tgs.power.toml", "signoff/tgs.settings.toml"]
name    = "tgs_eco"
design  = "eco/design.json"

[vars]
eco = "build/eco"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The synthesized netlist is the patched RTL's, which the routed revision is
# proved against.
[files]
synth = "$eco/synth/tgs.v"
def   = "$eco/final/tgs.def"
gds   = "$eco/final/tgs.gds"

# ------------------------------------------------------------------------------
# Frozen from the base
# ------------------------------------------------------------------------------

# The revision starts from the base's routed database. Pins, their order, the
# outline and the clock tree stay as they are, and so do the two top metals,
# which carry only the power grid. The new registers join existing leaves of
# the clock tree, so they are the tree's only new sinks.
[frozen]
start  = "build/final/tgs.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_claim.entry_displaced*", "u_claim.entry_was_holding*", "u_claim.half_gate*",
          "u_claim.reading_leaves*", "u_claim.captured_leaves*", "u_claim.displaced_inc*",
          "u_csr.displaced_count*"]
reason = "the revision's new registers are new sinks of existing clock leaves"

# ------------------------------------------------------------------------------
# Disturbance
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 400

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tgs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgs_shift.sdc"]
