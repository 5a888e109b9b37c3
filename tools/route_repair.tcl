# ============================================================================
# route_repair.tcl: the layout tool's repair on routed wires
# ============================================================================

# Sourced by flow/route_repair.tcl. One call repairs setup, hold and the
# slew and capacitance limits on extracted wires, routes the touched nets
# again and takes back a round that loses. With -all_gains a round is kept
# for any gain, and a narrow miss at the end moves the clocks of late
# registers and shortens late nets that go round.
proc repair_on_routes {setup_margin hold_margin rules} {
  repair_routed_timing \
    -all_gains \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
