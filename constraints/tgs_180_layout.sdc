# ============================================================================
# tgs_180_layout.sdc: layout constraints of the 180 MHz speed grade
# ============================================================================

# The base's layout constraints, scan enable left free, at the grade's
# clk_core period.
set ::tgs_core_period 5.555

source [file join [file dirname [info script]] tgs_layout.sdc]

# Scan enable changes only during shift and is timed there at sign-off,
# against a 10 ns budget at 40 ns clocks. In the layout it also meets the
# load crossing's bound of one clk_core period, as an input that is timed
# to clk_trk and to clk_core both, which at 5.555 ns would have repair
# speed up a test control into 900 registers. It is given the six clk_core
# periods that the base's multicycle gives it into its own clock, on every
# path from the port.
set_max_delay [expr {6 * $::tgs_core_period}] -from [get_ports scan_en]
