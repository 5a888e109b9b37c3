# ==============================================================================
# tgs_rev2.toml: sign-off configuration of the metal-only revision 2
# ==============================================================================

include = ["signoff/tgs.limits.toml", "signoff/tgs.power.toml", "signoff/tgs.settings.toml"]
name    = "tgs_rev2"
design  = "rev2/design.json"

[vars]
rev2 = "build/rev2"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

# The synthesized netlist is revision 2's RTL, which the routed revision is
# proved against.
[files]
synth = "$rev2/synth/tgs.v"
def   = "$rev2/final/tgs.def"
gds   = "$rev2/final/tgs.gds"

# ------------------------------------------------------------------------------
# Frozen from revision 1
# ------------------------------------------------------------------------------

# Revision 2 is made on metal and via masks alone against release 1.2's
# revision 1: every cell, spares and fill included, keeps its master and
# place. Pins, their order and the outline stay as they are, and so do the
# two top metals and their vias, which carry only the power grid.
[frozen]
start  = "build/eco/final/tgs.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on spare cells leaves the base layers, the pins and the power grid as they are"

# ------------------------------------------------------------------------------
# Disturbance
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Recorded for the release notes, without a bound
[[goal]]
figure = "rev2_nets_rerouted"
value  = "nets_rerouted"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tgs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgs_shift.sdc"]
