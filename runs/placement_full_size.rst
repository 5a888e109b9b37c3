.. ============================================================================
.. placement_full_size.rst: first floorplan and placement at full size
.. ============================================================================

=====================================
Run Record: First Full-Size Placement
=====================================

1. Run
======

The flat netlist of 84,535 standard cells and 21 macros was taken from
floorplan to detailed placement. Every one of its 12,316 flops was changed to
``sg13g2_sdfrbp_1``, and 1,172 capture registers were set at their macros'
pin edges before global placement. Timing is at the slow corner (1.08 V,
125 C) with 5% derates, setup uncertainty and ideal clocks, and wires are
estimated from placement. Global routing was run as a trial and not kept.

.. figure:: placement_full_size.png

   Placed design. The bank tiles stand in the west column, the tag rows under
   the notch and the claim table in the control region.

2. Outline
==========

The outline is sized from the synthesized area with every flop counted as a
scan flop (1.545 mm2 of cells and 1.785 mm2 of macros), for 60% utilization
of the L-shaped core. The width cannot go below what the west spine, a bank
tile and the east spine need beside a notch of 40% of the width. At that
width the core height, and with it the channel of each tile, was set to meet
the utilization. The tile's cells (0.221 mm2) fill their channel at a density
of 0.47, against the design's mean of 0.41.

The outline is listed in the table below.

=======================  ======================  ======================
Item                     First outline           Sized from synthesis
=======================  ======================  ======================
Die                      3.050 x 2.550 mm        3.150 x 2.264 mm
Notch                    1.220 x 1.020 mm        1.260 x 0.907 mm
Die area                 6.53 mm2                5.99 mm2
Core area                6.09 mm2                5.55 mm2
Tile channel             360 um                  298.62 um
Passage between columns  none                    64 um
Utilization              54% (estimate)          60.0%, placed 61.6%
=======================  ======================  ======================

The die is held as a polygon, so rows exist only in the L. The notch also
carries a placement blockage and an obstruction on every metal, and no cell,
strap or pin was found in it.

3. Findings and fixes
=====================

3.1 Repair after legalization
-----------------------------

On the previous netlist (82,826 cells) the worst path of clk_core missed by
1.710 ns after detailed placement, on nets of 0.09 to 0.19 pF driven by
size-1 gates in stage 6 of lane 1. One of them had a slew of 2.81 ns against
the library's limit of 2.51 ns. Legalization had stretched these nets after
design repair had run, because global placement left 355 cells over macros,
between two channels, at its final overflow of 10%, and legalization moved
them up to 156 um. Design repair now runs again on the legal placement,
followed by an incremental legalization. It added 77 buffers.

The result on that netlist is given in the table below.

==========================  ========  ========  =======
clk_core after legalizing   WNS (ns)  TNS (ns)  Failing
==========================  ========  ========  =======
without repair              -1.710    -16.452   21
with repair                 -0.137    -0.312    5
==========================  ========  ========  =======

3.2 Passage between macro columns
---------------------------------

On the previous netlist (83,664 cells), with the two macro columns of each
tile 16 um apart (their halos only), the global-route trial overflowed 1,072 tracks, 733 of them in that gap, where
nets between channels cross the macro rows. The fullest gcell was at 99% of
what detailed routing can fill. A passage was opened between the halos and
sized by trial, as listed below.

=========  ==============  ========  ==============
Passage    Overflow        Fullest   Placed WNS
=========  ==============  ========  ==============
0 um       1,072 tracks    99%       +0.282 ns
32 um      588 tracks      96%       -1.129 ns
64 um      74 tracks       94%       -0.673 ns
=========  ==============  ========  ==============

The passage widens the die by 107 um and the width sets a shorter core, so
the die area stays at 5.99 mm2. The placed slack of the wider die is worse on
long paths between the west spine and the east side (binning, and the
register path from detection input to output), which setup repair closes: a
trial of setup repair on the 64 um placement, not kept, met timing with
0.453 ns to spare on clk_core.

3.3 Placement density
---------------------

The density target was compared over three seeds on an earlier netlist
(83,699 cells), before design repair ran after legalization. The figures are
after detailed placement.

=======  ===========================  ===========================
Seed     Density 0.60: WNS, overflow  Density 0.50: WNS, overflow
=======  ===========================  ===========================
1        -0.758 ns, 84                -1.058 ns, 1,817
2        -1.976 ns, 309               -0.479 ns, 357
3        -1.091 ns, 297               -0.467 ns, 781
=======  ===========================  ===========================

Density 0.60 was kept, since its overflow was lower in every draw and its
timing differed mainly on paths that setup repair closes. Buffering every
wire over 600 um during design repair made the worst slack 1 to 2 ns worse
and was dropped.

4. Placed timing
================

Placed timing after detailed placement is given in the table below.

=========  ========  ========  =======  =========
Clock      WNS (ns)  TNS (ns)  Failing  Hold (ns)
=========  ========  ========  =======  =========
clk_core   +0.294    0.000     0        -0.698
clk_trk    +2.819    0.000     0        +0.326
=========  ========  ========  =======  =========

The worst register groups are listed below.

::

    +0.294  u_det_in.det_ready          from u_claim.fifo_fill[0]
    +0.463  u_core_reset.stage2         from rst_core_n (recovery)
    +0.506  g_lane.u_lane.s2_y0_sum     from g_lane[10].u_lane.s1_r01[3]
    +0.512  u_claim.fifo_d2             from u_claim.fifo_fill[0]

The worst path of clk_core runs from the claim unit's issue FIFO in the
control region to the ready of the detection input in the west spine. The
hold misses are SRAM data inputs (hold of about 1 ns at the slow corner),
which are left to hold repair after the clock tree.

5. Congestion
=============

The global-route trial of the final placement overflowed 9 tracks on 8 gcell
edges, all with free tracks left, and no gcell was above 100%. The fullest
area, at 88%, is in the east spine beside the lower tag row.

6. Run times
============

The stages took the wall times below with four threads.

==========  ======  ==========  ======
Stage       Time    Stage       Time
==========  ======  ==========  ======
floorplan   0.2 s   taps        0.1 s
scan        0.2 s   pdn         0.4 s
macros      0.1 s   place       9.3 s
pins        0.2 s   detail      1.9 s
==========  ======  ==========  ======

The whole run, with the global-route trial, the floorplan check and the
picture, took 22 s.

7. Not checked
==============

Scan chains are not stitched, so each flop's scan input is looped to its own
output. Clock tree, hold repair, routing and the power grid's drop were not
run. The placed figures use the slow corner only, and the seed and passage
comparisons were not repeated on the final netlist.
