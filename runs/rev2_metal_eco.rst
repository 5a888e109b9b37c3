.. ============================================================================
.. rev2_metal_eco.rst: revision 2 as a metal-only change on spare cells
.. ============================================================================

==========================================
Revision 2: Metal-Only Change on Spares
==========================================

1. Run
======

Revision 2 (``make rev2-gds``) was built on revision 1's routed database of
release 1.2, with the patched RTL of ``rev2/rtl.patch``. The figures below
come from ``build/rev2/patch/spares.rpt``, ``build/rev2/eco/eco.rpt``,
``build/rev2/eco/new_logic_worst.txt``, ``build/rev2/final/mask_diff.txt`` and
sign-off's ``frozen`` check in run 28, on the build of 1da4a97. A clean clone
of that commit built the same DEF (sha256 bb3fecd4...).

2. Patch
========

The netlist patch of revision 1 (``scripts/eco_patch.py``) copies changed
cones gate by gate. On this change its second round stopped with one input
still differing (``u_claim.wins_over_written1``), so revision 2 has a patch
engine of its own in ``scripts/spare_map.py``, which reuses eco_patch's
netlist, signature and SAT code and leaves revision 1's patch as it was. It
mends an existing routed net with one new gate where it can, instead of
copying the cone behind it. The first proof round always fails, because a
read of address 0x07 is too rare for the random patterns: 16 bit-0 inputs of
the output FIFO. The checker's counterexamples go into the second round,
which is proved equal register by register. The new logic is then
synthesized again from the eight spare logic types alone
(``tools/spare_synth.tcl``). The figures are listed in the table below.
This record is of release 1.2. Release 1.5 replaced the checker's
counterexamples by patterns that the script solves itself, since the
counterexamples depended on the checker's threads, let a mend take the
place of an inverter that is the mended net's one load, and maps the
patch by delay (``release_1_5.rst``).

============================================  ======
Item                                          Count
============================================  ======
Mends of routed nets                          2
Patch gates                                   14
Spare gates after mapping                     18
New registers on spare flops                  2
Spares used                                   20
Pins connected                                67
Nets edited by the stage                      58
Nets rerouted (sign-off's frozen check)       69
Cells added, moved, removed or resized        0
Router DRC and antenna violations             0
Spare diodes used                             0
============================================  ======

The spares used are listed in the table below, by group. The groups lie
between x 1.38 and 2.49 mm and y 0.31 and 0.84 mm, and the farthest spare is
1,763 um from the patch's anchor, because the patch's inputs (register
address decode, frame control, claim unit and output FIFO) are spread over
that area.

=====  ================================================  ==================
Group  Spares                                            Site (x, y in mm)
=====  ================================================  ==================
15     flop0, nand0, nand1                               2.275, 0.308
24     inv0, inv1, nand0, nand1, nor0, nor1, oai0        2.454, 0.463
31     mux0, nand0, nand1, nor0, nor1                    1.560, 0.720
39     nand1                                             1.381, 0.845
40     flop0                                             1.739, 0.845
104    inv0, nand0, nor1                                 2.487, 0.622
=====  ================================================  ==================

Group 31's multiplexer holds LIMIT between writes, and its NAND2 and NOR2
gates decode the register address with group 39's NAND2.
``spare_g040_flop0`` holds ``u_csr.limit_off_pending`` and
``spare_g015_flop0`` holds ``u_csr.limit_off_active``. They take their reset
from the core reset tree and their scan enable from the ``scan_en`` tree,
and are inserted by rewiring at position 727 of chain 3 and position 256 of
chain 5. A first trial put one between the two stages of a synchronizer in a
chain; the stage now never inserts a register next to a synchronizer stage.

3. Placement of the gates
=========================

Each gate goes to a free spare chosen by its estimated delay and by the
slack of the nets it loads, read from revision 1's arrival times
(``flow/rev2_arrivals.tcl``). The read-data path through the new logic
decided the method. Three earlier trials of the mapping and placement, made
on working trees and not kept, missed it by 2.55, 1.82 and 1.12 ns. The mends
of routed nets and the delay- and slack-aware choice of spares brought it to
+0.624 ns.

The worst paths through the new logic in the kept run are listed below
(stage report, slow corner for setup and fast corner for hold).

.. code-block:: text

   through  max  slow slack   0.624 ns  u_det_in.read_pointer$_DFF_PP0_/Q -> u_out.g_entry[3].held[0]$_DFF_P_/D
   through  min  fast slack   0.308 ns  u_claim.issued_valid$_DFF_PP0_/Q -> u_claim.reading_leaves$_DFF_PP0_/D
   to       max  slow slack   2.268 ns  u_frame.detect_start$_DFF_PP0_/Q -> spare_g015_flop0/D
   to       min  fast slack   0.383 ns  u_det_in.csr_addr[2]$_DFFE_PP_/Q -> spare_g040_flop0/D
   from     max  slow slack   3.179 ns  spare_g040_flop0/Q -> u_out.g_entry[3].held[0]$_DFF_P_/D
   from     min  fast slack   0.400 ns  spare_g015_flop0/Q -> u_bin.word_data[1][86]$_DFFE_PP_/SCD

4. Masks
========

``scripts/mask_diff.py`` compares revision 2's GDS with revision 1's layer
by layer. The layers that differ are Metal1 to Metal5 and Via1 to Via4, and
no other: TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer are
equal. The check fails on a copy with one cell moved by one site, where it
reports Activ, GatPoly, Cont, pSD, NWell and the cell boundary layer
(``make rev2-mask-diff-fault``).

5. Checks
=========

``make rev2-equiv`` proves the synthesis equal to the RTL and the routed
revision equal to the synthesis register by register, with each used spare
flop named after the register it holds in a copy of the netlist. The scan
shift simulation passes on all eight chains and fails on its broken copy.
The floorplan check with the spare rules and the spare report (20 spares in
use, each in-use flop on ``scan_en`` and the core reset) pass. The stage
stops when a cell differs from revision 1, seen on edits with one cell
moved ("after routing 1 cells differ from revision 1").

6. Not done
===========

No antenna violation occurred, so the round that connects spare diodes was
never exercised, and the stage's failure on a non-empty router DRC or
antenna report was not seen on a bad input. The placement's delay constants
were set on this one patch.
