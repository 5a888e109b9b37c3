# ==============================================================================
# tgs_rev3.limits.toml: sign-off targets of the low-power revision 3
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 105,000
cells = 210000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_trk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "clk_trk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------------------

# Detection and configuration stream, west edge, clk_core
[[timing.port]]
name      = ["det_*", "rst_core_n"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Prediction load, south edge, clk_trk
[[timing.port]]
name      = ["trk_*", "rst_trk_n"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Association output, east edge below the notch, clk_core
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]

# Scan ports while the functional clocks run
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Tester timing during scan shift at 25 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One detection every 12/L clocks on the sustained workload
[[goal]]
figure = "lane_scaled_detection_interval"
value  = "bench_detection_interval_cycles * bench_gate_lanes"
max    = 12.0

# Claim written within 18 clocks of acceptance, without contention
[[goal]]
figure = "bench_claim_latency_cycles"
max    = 18

# Sixteen 256x64, four 256x32 and one two-port 256x32 SRAM
[[goal]]
figure = "macro_area_um2"
min    = 1785000.0

# Outline fixed at RTL freeze for the 60% starting utilization: an L of
# 3.150 x 2.264 mm less a 1.260 x 0.907 mm notch, 5.989 mm2 against the
# specification's 7 mm2. The figure is the bounding rectangle, notch included.
[[goal]]
figure = "die_area_um2"
max    = 7132000.0

# ------------------------------------------------------------------------------
# Power of revision 3
# ------------------------------------------------------------------------------

# Power at the typical corner over the whole sustained workload run, the
# run that also measures the detection interval
[power]
workload = "+test=workload +revision=1"

[[goal]]
figure = "power_mw"
max    = 100.0
