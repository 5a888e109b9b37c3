# ============================================================================
# spare_settings.tcl: spare cell groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Group make-up
# ----------------------------------------------------------------------------

# Kind, master and count of each group's spares, with the inputs that are
# tied low and high. Outputs stay open.
set spare_group_kinds {
  {inv    sg13g2_inv_1      2  {A}             {}}
  {buf    sg13g2_buf_1      2  {A}             {}}
  {nand   sg13g2_nand2_1    2  {A B}           {}}
  {nor    sg13g2_nor2_1     2  {A B}           {}}
  {aoi    sg13g2_a21oi_1    1  {A1 A2 B1}      {}}
  {oai    sg13g2_o21ai_1    1  {A1 A2 B1}      {}}
  {mux    sg13g2_mux2_1     1  {A0 A1 S}       {}}
  {xor    sg13g2_xor2_1     1  {A B}           {}}
  {diode  sg13g2_antennanp  2  {}              {}}
  {flop   sg13g2_sdfrbp_1   2  {D SCD SCE}     {RESET_B}}
}
set spare_group_cells     16
set spare_tie_low         sg13g2_tielo
set spare_tie_high        sg13g2_tiehi
set spare_tie_fanout      8

# ----------------------------------------------------------------------------
# Count and spacing
# ----------------------------------------------------------------------------

# One group for every 1,780 placed cells (0.9%) sets the pitch of the site
# lattice, which the radius caps. Sites are then added where a placed cell
# still lies farther than the radius, in Manhattan distance, which brings
# the spares to about 1.6% of the cells. Legalization spreads a group over
# some 15 um, which the radius leaves room for against the 200 um limit.
# The margin keeps a site clear of row ends.
set spare_fraction        0.009
set spare_site_radius_um  180.0
set spare_site_margin_um  20.0
set spare_limit_um        200.0

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

set spare_pattern         {^spare_g[0-9]+_}
set spare_clock           clk_core
