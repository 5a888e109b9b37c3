# ============================================================================
# tgs_func.sdc: functional mode constraints of tgs
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The base's clk_core period. A speed grade's constraints set
# ::tgs_core_period before they read this file.
if {![info exists ::tgs_core_period]} {
  set ::tgs_core_period 6.666
}
create_clock -name clk_core -period $::tgs_core_period [get_ports clk_core]
create_clock -name clk_trk  -period 10.0  [get_ports clk_trk]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_trk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_trk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation, which
# selects the synchronized resets and enables the SRAMs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tgs_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set trk  [at_mean_arrival clk_trk]

# Detection and configuration stream, west edge
set_input_delay  {*}$core -max 3.0 [get_ports {det_valid det_data[*] rst_core_n}]
set_input_delay  {*}$core -min 0.0 [get_ports {det_valid det_data[*] rst_core_n}]
set_output_delay {*}$core -max 3.0 [get_ports det_ready]
set_output_delay {*}$core -min 0.0 [get_ports det_ready]

# Prediction load, south edge
set_input_delay  {*}$trk  -max 5.0 [get_ports {trk_valid trk_data[*] rst_trk_n}]
set_input_delay  {*}$trk  -min 0.0 [get_ports {trk_valid trk_data[*] rst_trk_n}]
set_output_delay {*}$trk  -max 5.0 [get_ports trk_ready]
set_output_delay {*}$trk  -min 0.0 [get_ports trk_ready]

# Association output, east edge
set_input_delay  {*}$core -max 2.7 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 2.7 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_data[*]}]

# Scan chains 0 to 6 on clk_core, chain 7 on clk_trk
set_input_delay  {*}$core -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$trk  -max 2.0 [get_ports scan_in[7]]
set_input_delay  {*}$trk  -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$trk  -max 2.0 [get_ports scan_out[7]]
set_output_delay {*}$trk  -min 0.0 [get_ports scan_out[7]]

# Test controls reach flops of both clocks
set_input_delay  {*}$core -max 2.0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0.0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$trk  -max 2.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay  {*}$trk  -min 0.0 -add_delay [get_ports {scan_en test_mode}]
