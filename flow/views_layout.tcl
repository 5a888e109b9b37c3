# ============================================================================
# views_layout.tcl: LEF abstract and netlists
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
read_corner slow

# Each layer that the block uses is blocked, so the top routes only to the
# pins; the supply pins are the TopMetal2 straps. The writer blocks the
# bounding box of the die, notch included, so its abstract is cut to the
# outline afterwards (scripts/lef_abstract.py), which writes tgs.lef.
write_abstract_lef -bloat_occupied_layers [file join $views_dir tgs_writer.lef]

# Netlists
write_verilog -remove_cells $fill_cells [file join $views_dir tgs.v]
write_verilog -include_pwr_gnd -remove_cells $fill_cells [file join $views_dir tgs_pg.v]
