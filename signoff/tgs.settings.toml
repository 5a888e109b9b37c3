# ==============================================================================
# tgs.settings.toml: sign-off settings that every revision and speed grade of
# the detection selector shares: macros, scan, netlist structure, crossings
# and decks. Modes, files and goals stay in each level's own configuration.
# ==============================================================================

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
names  = [
  "det_data[31]", "det_data[40]", "det_data[41]", "det_data[42]", "det_data[43]", "det_data[44]",
  "det_data[45]", "det_data[46]", "det_data[47]", "det_data[48]", "det_data[49]", "det_data[50]",
  "det_data[51]", "det_data[52]", "det_data[53]", "det_data[54]", "det_data[55]", "det_data[56]",
  "det_data[57]", "det_data[58]", "det_data[59]", "det_data[60]", "det_data[61]",
  "trk_data[96]", "trk_data[97]", "trk_data[98]", "trk_data[99]", "trk_data[100]", "trk_data[101]",
  "trk_data[102]", "trk_data[103]", "trk_data[104]", "trk_data[105]", "trk_data[106]", "trk_data[107]",
  "trk_data[108]", "trk_data[109]", "trk_data[110]", "trk_data[111]",
]
reason = "det_data[31], the write data bit above the widest register, det_data[61:40], which no packet format names, and the reserved load bits trk_data[111:96]"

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
