# ============================================================================
# views_ports.tcl: port timing of the routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)
read_corner $corner
read_spef [file join $views_dir tgs_$corner.spef]

# Port delays count from the ideal clock edge on the port, as they do at a
# top that reads the model, so the constraints are read as before the tree
# and only the clocks inside are propagated.
set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_port_timing $::env(PORT_TIMING)
