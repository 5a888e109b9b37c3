# ==============================================================================
# tgs.toml: sign-off configuration of the detection selector
# ==============================================================================

include = ["signoff/tgs.limits.toml", "signoff/tgs.power.toml", "signoff/tgs.settings.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------------------

[files]
synth = "build/synth/tgs.v"
def   = "build/final/tgs.def"
gds   = "build/final/tgs.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tgs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgs_shift.sdc"]

# ------------------------------------------------------------------------------
# Own checks seen to fail
# ------------------------------------------------------------------------------

# Each fault damages one built or committed file in sign-off's copy of the
# project, so that one property of an own check breaks.

[[fault]]
name    = "floorplan_macro_off_site"
build   = "python3 tests/faults/plant.py move-macro build/detail/tgs.def --dx -0.48"
command = "make check_floorplan_built"
says    = "is not on a planned site"
needs   = ["build/detail/tgs.def", "build/floorplan/geometry.json"]

[[fault]]
name    = "floorplan_pin_north"
build   = "python3 tests/faults/plant.py pin-north build/detail/tgs.def --port out_valid"
command = "make check_floorplan_built"
says    = "out_valid is on the north edge"
needs   = ["build/detail/tgs.def", "build/floorplan/geometry.json"]

[[fault]]
name    = "scan_chain_link"
build   = "python3 tests/faults/plant.py break-chain build/stitch/tgs.v build/stitch/chains.tsv --chain 5"
command = "make scan-shift-built"
says    = "scan shift FAILED on the stitched netlist"
needs   = ["build/stitch/tgs.v", "build/stitch/chains.tsv"]

[[fault]]
name    = "feed_point_missing"
build   = "python3 tests/faults/plant.py drop-feed-point signoff/tgs.power.toml"
command = "make check-power-sources-built"
says    = "does not match the straps"
needs   = ["build/pdn/tgs.def"]
