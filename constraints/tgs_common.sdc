# ============================================================================
# tgs_common.sdc: derates, port drive and load, crossing bounds
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Load crossing, clk_trk and clk_core
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them is bounded to one
# clk_core period (6.666 ns in the base, a speed grade's own period there)
# instead of being cut. The Gray pointer bits then land within one period of
# the faster clock, so no synchronizer sees two bits of one count step in
# different cycles. A FIFO word arrives at least one clk_core period before
# the two-flop synchronized write pointer lets the core read it. The flush
# request and acknowledge levels take the same bound.
if {![info exists ::tgs_core_period]} {
  set ::tgs_core_period 6.666
}
set crossing_bound $::tgs_core_period

# Hold is cut only on these crossings, because every receiving flop is either
# a synchronizer first stage or holds a word that is read two cycles later.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk_trk] -to [get_clocks clk_core]
set_false_path -hold                                 -from [get_clocks clk_trk] -to [get_clocks clk_core]
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_trk]
set_false_path -hold                                 -from [get_clocks clk_core] -to [get_clocks clk_trk]
