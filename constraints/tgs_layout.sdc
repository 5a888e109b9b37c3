# ============================================================================
# tgs_layout.sdc: functional constraints with scan enable left free
# ============================================================================

source [file join [file dirname [info script]] tgs_func.sdc]

# Scan enable is left free during layout, so that repair also sees the scan
# shift paths, which the shift mode times at sign-off. Test mode stays low,
# because the reset bypass that it selects is timed only at the shift clock.
unset_case_analysis [get_ports scan_en]
