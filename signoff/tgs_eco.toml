# ==============================================================================
# tgs_eco.toml: sign-off configuration of the functional revision
# ==============================================================================

include = ["signoff/tgs.limits.toml", "signoff/tgs.power.toml"]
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

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["det_data[31]", "det_data[4*]", "det_data[5*]", "det_data[6*]", "trk_data[9*]", "trk_data[10*]", "trk_data[11*]"]
reason = "packet bits that no format names, register data above the widest register and the reserved load bits"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_trk_cdc.write_gray", "u_trk_cdc.read_gray"]
reason = "Gray-coded load FIFO pointers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_trk_cdc.flush_request", "u_trk_cdc.acknowledge"]
reason = "flush request and acknowledge levels of the reset handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_trk_cdc.g_storage[*].held"]
reason = "load FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_trk_n"]
modes  = ["func"]
reason = "asynchronous resets released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_trk_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester holds both resets inactive through the shift"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules are left out, as a release leaves them out for
# blocks of over 10,000 cells; with them the deck ran over an hour here.
[decks]
extra_rules = false
