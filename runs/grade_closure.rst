.. ============================================================================
.. grade_closure.rst: closure runs of the 180 MHz speed grade
.. ============================================================================

=====================================
180 MHz Speed Grade: Closure Runs
=====================================

1. Starting point
=================

The grade is revision 0's frozen RTL with clk_core at 5.555 ns, synthesized
at that clock (``make grade-synth``: 85,473 cells, 12,316 registers; the
synthesis estimate missed 5.555 ns by 0.06 ns on a lane adder) and laid out
in ``build/g180`` inside the base's footprint: the base's outline, channels,
macro sites and pin places (``FOOTPRINT_FROM``), and the power grid built by
the same settings on them. The runs below were made on working trees between
commits d474d16 and the grade's release commit; each row names what changed
and what it decided. Timing is clk_core setup at the slow corner. "Layout"
is the flow's own extracted timing after the last stage that ran; "sign-off"
is ``signoff run signoff/tgs_180.toml --only slack,electrical,clocks`` on
the run's GDS.

====  ==============================================  ===============  ===============  ========================================
Run   Change                                          Layout (ns)      Sign-off (ns)    Worst paths and what they decided
====  ==============================================  ===============  ===============  ========================================
G1    none (base settings, grade SDC)                 -0.272 at        not routed       Detailed route refused (global route
                                                      global route                      -0.362). Worst: scan_en into clk_trk
                                                                                        registers (768 u_trk_cdc.g_storage bits,
                                                                                        -0.362), an artifact of the layout
                                                                                        constraints; claim SRAM read into
                                                                                        u_claim.captured_word (-0.273, macro
                                                                                        clock lead 0.105 ns); bank SRAM reads
                                                                                        (-0.093); out_ready (-0.110); reset
                                                                                        recovery (-0.078, -0.021)
G2    scan_en bounded to six periods in the layout    -0.222 final     -0.361           Claim read closed (lead 0.49 ns).
      SDC; macro feeds measured over 8 rounds and                                       Sign-off: u_bin.word_cell to kept_word,
      the best tap kept; repair margin 0.10 ns                                          an a22oi_1 driving 154 fF (2.0 ns slew)
                                                                                        after routing; 62 bank capture
                                                                                        registers; rst_core_n recovery -0.125
G3    macro clock lead 1.05 ns; repair on routed      +0.050 after     +0.016 setup,    Setup met; rst_core_n to its
      wires (stage route_repair)                      route repair     -0.047 recovery  synchronizer through 13 small buffers
                                                                                        (1.88 ns)
G4    chain of buf_16 repeaters for rst_core_n;       as G3            ---              No effect: see the note below
      repair margin 0.15 ns
G5    flow fault mended: the grade's clock tree       -0.033 after     ---              Bank capture registers of
      and all later stages now start from the        route repair                      g_bank[0]'s macro 2 (lead 0.03 ns);
      grade's own stitched placement                                                    rst_core_n recovery met (+0.18)
G6    macro clock lead 1.20 ns; repair on routes      -0.034 after     ---              Same macro: the SRAMs in the southwest
      keeps any gain                                  route repair                      corner find no early tap within reach
G7    macros more than 0.25 ns late fed through a     +0.037 after     -0.131 setup     16 macros moved to chains (g_bank[0]'s
      chain of buf_8 every 400 um from any tap with   route repair                      macro 2: lead 0.03 to 0.43 ns). Sign-off:
      room                                                                              u_fetch.bank_read[0] into g_bank[0]'s
                                                                                        macro 1 (A_MEN), 2 endpoints
G8    repair on routes aims 0.30 ns past zero         +0.037 after     -0.151 setup     The repair took back every round but
                                                      route repair                      the first; same path: u_fetch.bank_read[0]
                                                                                        (sdfrbp_1, 176 fF, 1.1 ns slew) into
                                                                                        g_bank[0]'s macro 1
G9    scripted ECO on the routed design (stage        +0.038 after     +0.084 setup,    Met. Read on the SPEF extracted as
      route_eco): timing read on the SPEF extracted   the ECO          +0.089 hold      sign-off extracts, the layout's timer
      as sign-off extracts, cells on late paths                                         gave -0.216 ns before the ECO; 19 cells
      sized only, the rest locked, 44 nets routed                                       sized, 44 nets routed again, 0 antenna
      again                                                                             violations
====  ==============================================  ===============  ===============  ========================================

Note on G1 to G4: the base's make call exports ``BACKEND_INPUT``, the folder
that the clock-tree stage starts from, and the grade's call inherited it, so
in G1 to G4 the clock tree, repair and routing ran on the base's stitched
placement (base netlist) at the grade's clock, not on the grade's own. The
synthesis and placement rows of those runs are the grade's; their routed
figures are the base netlist's at 5.555 ns. The cause was seen in the clock
tree log of G4 (``read build/stitch/tgs.odb``), after the repeater chain of
G4 vanished at the tree stage. The grade's call now names the folder
(``grade/grade.mk``), and G5 onwards are the grade's own layout.

2. Decisions
============

* scan_en: in the layout constraints scan enable is left free for hold
  repair of the shift paths. It is timed to both clocks, and the load
  crossing's bound of one clk_core period then applied to it into clk_trk
  registers. It changes only during shift, which sign-off times at 40 ns;
  ``constraints/tgs_180_layout.sdc`` bounds every path from the port by the
  six clk_core periods that the base's multicycle gives it into its own
  clock. Sign-off's modes are unchanged (scan_en held by case analysis in
  func).
* Macro clock leads: the SRAMs' read data come 5.45 ns (bank) and 5.56 ns
  (claim table) after their clock at the slow corner, derate included, into
  registers with no logic between, so every SRAM must be clocked 0.3 to
  0.45 ns ahead of its capture registers. The base's feed of one tap within
  1,200 um gave leads from -0.11 to 1.74 ns on the grade's tree; paths into
  the SRAMs kept 0.83 ns or more at global route, which room the target of
  1.20 ns spends.
* Reset: the synchronizer of rst_core_n sits among the loads of the
  synchronized reset, 1.4 to 1.6 mm from its west-edge pin. In G5 onwards
  its recovery is met (+0.18 ns in the layout's timing), so the
  synchronizer stays where placement puts it and the input keeps the
  repeater chain of ``repeated_inputs``.
* Repair on routed wires: detailed routing lost 0.06 to 0.28 ns against
  global route in every run, on nets that went round; the route-repair
  stage (the layout tool's own repair, ``tools/route_repair.tcl``) won it
  back in G3 to G7. Sign-off read 0.03 to 0.17 ns less slack than the
  flow's own extraction after it, so its margin was raised in G8.
* ECO on sign-off's parasitics: the layout's own extraction reads more
  capacitance than sign-off's on most nets (a median 6.5% on the base) but
  read the late SRAM-enable path of G8 0.19 ns better than sign-off. The
  stage ``route_eco`` (``flow/route_eco.tcl``) times the routed design on
  the SPEF that the views extract as sign-off does, and sizes cells only.
* RTL and macros: no RTL change and no macro move was made.

3. State
========

G9 is the grade's layout of release 1.1, and a clean clone rebuilds it byte
for byte. Its whole sign-off passes: run 19 with ``--record`` and run 20
with ``--release`` (``runs/signoff_grade.rst``, ``runs/README.rst``), with
setup +0.084 ns and hold +0.089 ns as in G9's ``--only slack`` run. The
grade's equivalence (synthesized and routed netlists against the RTL), its
scan shift, its floorplan, footprint, pin-order and feed-point checks pass
in the clean clone of run 19.

.. figure:: routed_grade.png
   :width: 100%

   The grade's routed layout (run 20's DEF, ``flow/picture.tcl``; Metal1,
   Metal2, Metal5 and the top metals hidden): the base's macro places, the
   notch at the northeast empty.

