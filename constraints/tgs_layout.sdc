# ============================================================================
# tgs_layout.sdc: functional constraints with scan enable left free
# ============================================================================

source [file join [file dirname [info script]] tgs_func.sdc]

# Scan enable is left free during layout, so that repair also sees the scan
# shift paths, which the shift mode times at sign-off. Test mode stays low,
# because the reset bypass that it selects is timed only at the shift clock.
unset_case_analysis [get_ports scan_en]

# Scan enable changes only during shift, with both clocks at 40 ns, and the
# shift mode times it there against a 10 ns budget. Here it would be timed as
# a 2 ns functional input into 12,441 enable pins across the die, and its
# paths into the other clock as crossings of one clk_core period. Every path
# from it is allowed the six clk_core cycles of one shift period instead.
set_max_delay [expr {6 * $::tgs_core_period}] -from [get_ports scan_en]
