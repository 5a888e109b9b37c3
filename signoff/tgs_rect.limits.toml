# ==============================================================================
# tgs_rect.limits.toml: sign-off targets of the rectangular derivative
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

# Association output, east edge, clk_core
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

# Rectangle without a notch at the base's 60% starting utilization: a core
# of about 5.55 mm2 and a die of about 5.93 mm2, against the base's L of
# 5.989 mm2 in a bounding rectangle of 7.13 mm2
[[goal]]
figure = "die_area_um2"
max    = 6000000.0

# ------------------------------------------------------------------------------
# Power of revision 3's function
# ------------------------------------------------------------------------------

# Power at the typical corner over the whole sustained workload run, the
# run that also measures the detection interval
[power]
workload = "+test=workload +revision=1"

[[goal]]
figure = "power_mw"
max    = 100.0
