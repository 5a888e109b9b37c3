# ============================================================================
# tgs_180_func.sdc: functional mode constraints of the 180 MHz speed grade
# ============================================================================

# clk_core at 5.555 ns, three times a 60 MS/s ADC rate. Every other figure,
# the port budgets in ns included, is the base's.
set ::tgs_core_period 5.555

source [file join [file dirname [info script]] tgs_func.sdc]
