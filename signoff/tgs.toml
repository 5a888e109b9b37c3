# ==============================================================================
# tgs.toml: sign-off configuration of the detection selector
# ==============================================================================

include = ["signoff/tgs.limits.toml", "signoff/tgs.power.toml"]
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

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules are left out, as a release leaves them out for
# blocks of over 10,000 cells; with them the deck ran over an hour here.
[decks]
extra_rules = false
