# ==============================================================================
# tgs_rev3.toml: sign-off configuration of the low-power revision 3
# ==============================================================================

include = ["signoff/tgs_rev3.limits.toml", "signoff/tgs.power.toml", "signoff/tgs.settings.toml"]
name    = "tgs_rev3"
design  = "rev3/design.json"

[vars]
rev3 = "build/rev3"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

[files]
synth = "$rev3/synth/tgs.v"
def   = "$rev3/final/tgs.def"
gds   = "$rev3/final/tgs.gds"

# ------------------------------------------------------------------------------
# Frozen from release 1.2's revision 0
# ------------------------------------------------------------------------------

# Revision 3 is a full mask set laid out again, so cells and every layer
# may change. The pins, their order and the outline stay as they are, so
# that the chip's abstract of the block does not change.
[frozen]
start  = "build/final/tgs.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a full-mask revision in the same footprint keeps the abstract that the chip is built with"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tgs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgs_shift.sdc"]
