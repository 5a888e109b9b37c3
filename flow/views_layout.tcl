# ============================================================================
# views_layout.tcl: LEF abstract and netlists
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
read_corner slow

# Each layer that the block uses is blocked over the whole die, so the top
# routes only to the pins. The supply pins are the TopMetal2 straps.
write_abstract_lef -bloat_occupied_layers [file join $views_dir tgs.lef]

# Netlists
write_verilog -remove_cells $fill_cells [file join $views_dir tgs.v]
write_verilog -include_pwr_gnd -remove_cells $fill_cells [file join $views_dir tgs_pg.v]
