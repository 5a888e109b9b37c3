# ============================================================================
# tgs_shift.sdc: scan shift mode constraints of tgs
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_trk  -period 40.0 [get_ports clk_trk]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_trk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_trk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is held high through the test, which lets the reset pins act
# directly. Scan enable is left free and timed as an input against the
# tester budget below, because it must settle before each capture edge and
# hold after it at every flop and clock gate. The scan data and the
# functional data of every flop are then both timed at the tester's clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tgs_common.sdc]

# ----------------------------------------------------------------------------
# Tester budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set trk  [at_mean_arrival clk_trk]

# Ports of the clk_core domain
set_input_delay  {*}$core -max 10.0 [get_ports {det_valid det_data[*] rst_core_n out_ready}]
set_input_delay  {*}$core -min 0.0  [get_ports {det_valid det_data[*] rst_core_n out_ready}]
set_output_delay {*}$core -max 10.0 [get_ports {det_ready out_valid out_data[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {det_ready out_valid out_data[*]}]

# Ports of the clk_trk domain
set_input_delay  {*}$trk  -max 10.0 [get_ports {trk_valid trk_data[*] rst_trk_n}]
set_input_delay  {*}$trk  -min 0.0  [get_ports {trk_valid trk_data[*] rst_trk_n}]
set_output_delay {*}$trk  -max 10.0 [get_ports trk_ready]
set_output_delay {*}$trk  -min 0.0  [get_ports trk_ready]

# Scan chains 0 to 6 on clk_core, chain 7 on clk_trk
set_input_delay  {*}$core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$trk  -max 10.0 [get_ports scan_in[7]]
set_input_delay  {*}$trk  -min 0.0  [get_ports scan_in[7]]
set_output_delay {*}$trk  -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$trk  -min 0.0  [get_ports scan_out[7]]

# Test controls reach flops of both clocks
set_input_delay  {*}$core -max 10.0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0.0             [get_ports {scan_en test_mode}]
set_input_delay  {*}$trk  -max 10.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay  {*}$trk  -min 0.0  -add_delay [get_ports {scan_en test_mode}]

# Scan enable is given against both clocks, so that the flops of each clock
# time it from their own clock. The pairs that launch it on one clock and
# capture it on the other would take the crossing bound of one clk_core
# period, which is less than the tester's 10 ns. Every path from the port is
# held to one shift period instead, its input delay included, and its hold
# is timed against each flop's own clock.
set_max_delay 40.0 -from [get_ports scan_en]
