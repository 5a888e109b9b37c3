# ============================================================================
# settings.tcl: layout settings of the 180 MHz speed grade
# ============================================================================

# Read after the base's settings (flow/settings.tcl), which hold for
# everything that this file does not name. The outline, channels, macro
# sites and pin places are the base's own (FOOTPRINT_FROM in grade.mk).

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# The dual-port claim table gives its read data 5.56 ns after its clock at
# the slow corner, derate included, into registers with no logic between,
# so it needs most of the 0.8 ns lead that the base aims at and got only
# 0.1 ns of in the grade's first tree. More rounds of measured feeds, and
# the best tap tried, bring each macro nearer the target.
# The bank SRAMs give read data 5.45 ns after their clock; with leads of
# 0.27 to 0.98 ns in the grade's second tree, their capture registers missed
# by up to 0.15 ns, while paths into the SRAMs kept 0.83 ns or more. The
# target lead is raised so that the lowest lead still covers the read: at
# 1.05 ns the grade's leads spread from -0.11 to 1.74 ns and one bank SRAM's
# capture registers missed by 0.03 ns after repair on routes.
set macro_clock_lead_ns   1.20
set macro_clock_rounds    8
set macro_clock_keep_best 1

# The SRAMs in the southwest corner lie 1.9 mm from the clock root, where no
# tap within reach comes early enough: g_bank[0]'s macro 2 kept a lead of
# 0.03 ns. Such macros are fed through a chain of buffers every 400 um from
# a tap anywhere on the die.
set macro_clock_chain_um      400.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup reads about 0.07 ns worse at sign-off than at global route in the
# base, and sign-off read 0.03 ns less than the layout's own extraction
# after repair on routes in the grade's third layout; the grade's repair aims
# 0.15 ns past zero to keep that in hand.
set setup_margin_ns       0.15

# Sign-off read the grade's seventh layout 0.17 ns worse than the layout's
# own extraction after repair on routes, on a path into a bank SRAM whose
# clock comes through a chain (u_fetch.bank_read[0] to g_bank[0]'s macro 1,
# -0.131 ns against +0.037 ns). The repair on routes aims 0.30 ns past zero.
set route_repair_setup_margin_ns 0.30

# ----------------------------------------------------------------------------
# Reset input
# ----------------------------------------------------------------------------

# rst_core_n enters on the west edge and its synchronizer stands near the
# middle of the die, 1.4 mm away, among the loads of the synchronized reset.
# Repair buffered that wire with 13 small cells (1.88 ns), and its recovery
# missed by 0.047 ns at sign-off in the grade's third layout. A chain of
# buf_16 repeaters every 400 um brings the port to the synchronizer without
# moving it away from the reset tree that it drives.
set repeated_inputs       {rst_core_n}

# ----------------------------------------------------------------------------
# ECO on sign-off's parasitics
# ----------------------------------------------------------------------------

# After repair on routes the layout's own timing met setup by 0.037 ns in
# the grade's eighth layout and sign-off missed by 0.151 ns, on
# u_fetch.bank_read[0] (an sdfrbp_1 driving 176 fF at 1.1 ns slew) into
# g_bank[0]'s macro 1. The stage route_eco sizes cells on late paths with
# the parasitics extracted as sign-off extracts them, aiming this far past
# zero.
set route_eco_setup_margin_ns 0.05
