# ============================================================================
# settings.tcl: layout settings of tgs by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and run
# ----------------------------------------------------------------------------

set site_name             CoreSite
set row_height_um         3.78
set site_width_um         0.48
set thread_count          4

# Clock gates and the bus keeper go only where the RTL puts them
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The plan's first outline, used only without a netlist. The floorplan
# script sizes the outline from the synthesized cells.
set die_width_um          3050.0
set die_height_um         2550.0
set notch_fraction        0.40
set core_inset_um         40.0
set target_utilization    0.60
set utilization_tolerance 0.05
set die_area_limit_um2    7.0e6

# ----------------------------------------------------------------------------
# Bank tiles
# ----------------------------------------------------------------------------

set west_spine_um         60.0
set east_spine_um         100.0
set channel_width_um      360.0

# Vertical passage between the two macro columns of every tile, beside the
# halos. Nets between channels crowd it, so its width comes from the
# global-route trial: 16 um left 733 tracks of overflow there, 64 um none.
set column_passage_um     64.0

# ----------------------------------------------------------------------------
# Control region
# ----------------------------------------------------------------------------

set tag_channel_um        60.0
set south_band_um         300.0

# ----------------------------------------------------------------------------
# Instance queries
# ----------------------------------------------------------------------------

set geometry_macro        RM_IHPSG13_1P_256x64_c2_bm_bist
set tag_macro             RM_IHPSG13_1P_256x32_c2_bm_bist
set claim_macro           RM_IHPSG13_2P_256x32_c2_bm_bist
set flop_pattern          {^sg13g2_s?dfrbp}
set scan_flop             sg13g2_sdfrbp_1
# Repair may upsize a scan flop to its stronger twin
set scan_flop_pattern     {^sg13g2_sdfrbp_[12]$}
set tile_cell_pattern     {^g_bank\\?\[([0-9]+)}
set lane_cell_pattern     {^g_lane\\?\[([0-9]+)}
set lanes_per_tile        3
set control_cell_pattern  {^u_(rank|claim|tags)($|\.)}
set south_cell_pattern    {^u_(trk_cdc|bin|out|csr|frame)($|\.)}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

set macro_halo_x_um       8.0
set macro_halo_y_um       6.0
set row_min_height_um     15.0
set row_min_width_um      10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_west        Metal3
set pin_layer_east        Metal3
set pin_layer_south       Metal4
set pin_corner_clear_um   60.0
set pin_pitch_um          8.0
set pin_test_gap_um       40.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers         Metal1-Metal5
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x_um      0.48
set track_pitch_y_um      0.42

# Share of each layer's tracks kept from the global router for pin access
# and the detailed router; Metal2 carries most cell pins.
set route_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width_um         0.44
set tm1_width_um          3.0
set tm1_pitch_um          60.0
set tm1_offset_um         20.0
set tm2_width_um          3.0
set tm2_pitch_um          60.0
set tm2_offset_um         20.0
set sram_m5_width_um      2.0
set sram_m5_pitch_um      30.0
set sram_m5_offset_um     8.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.60
set place_seed            1
set capture_rows          2

# Inputs that get a chain of strong repeaters from their port buffer to the
# middle of their loads (place.tcl); none in the base
set repeated_inputs       {}
set repeater_cell         sg13g2_buf_16
set repeater_spacing_um   400.0
set report_path_count     5

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set core_chains           7
set trk_chain             7
set chain_band_um         40.0
set sync_first_pattern    {(_sync|_reset)\.stage1\$}
set scan_port_buffer      sg13g2_buf_4
set scan_enable_fanout    8
set scan_enable_buffer    sg13g2_buf_8
set scan_enable_leaf      sg13g2_buf_4

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set cluster_size          8
set clock_max_skew_ns     0.15
set small_clock_registers 10

# The macro clock pins are hung on an upper level of the register tree, which
# places them this much ahead of the registers at the slow corner. The read
# path and the hold into the macro both gain it.
set macro_clock_lead_ns   0.8
set macro_clock_buffer    sg13g2_buf_8

# Rounds in which each macro's feed is measured and moved to a better tap,
# and whether each macro then goes back to the best tap that it tried
set macro_clock_rounds    3
set macro_clock_keep_best 0

# Macros still later than the target by this much may be fed through a
# buffer chain from a tap anywhere (cts.tcl); a spacing of 0 turns that off.
set macro_clock_chain_um      0.0
set macro_clock_chain_miss_ns 0.25
set macro_clock_chain_tries   4

# Hold into the SRAMs is measured from their own clock edge. A margin of
# 0.1 ns at the fast corner covers the spread of the macro's hold tables.
set hold_margin_ns        0.10
set setup_margin_ns       0.0

# Metal1 keep-out around each SRAM against its wide edge metal
set macro_metal1_band_um  1.0

set antenna_diode         sg13g2_antennanp
set antenna_margin_pct    10

# Decap cells break rule M1.b beside the rails, so fill is plain filler only.
set fill_cells            {sg13g2_fill_1 sg13g2_fill_2}

set route_congestion_rounds 100
set route_entry_slack_ns  0.2
set route_seed            1

# ----------------------------------------------------------------------------
# Variant settings
# ----------------------------------------------------------------------------

# A layout variant, such as a speed grade, names a file of its own settings,
# read last so that they take precedence over the ones above.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
