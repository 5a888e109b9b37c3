.. ============================================================================
.. eco_revision.rst: the ECO stage of revision 1 on the signed-off base
.. ============================================================================

==========================================
Functional Revision: ECO Stage
==========================================

1. Run
======

The ECO stage (``make eco``) ran on the base's routed database as ``make``
builds it from commit 32268ab, with the patch ``eco/rtl.patch`` of that
commit. Figures below come from ``build/eco/patch/patch.rpt``,
``build/eco/eco/eco.rpt``, ``build/eco/final/timing.rpt`` and a comparison of
the base and revision DEF files, filler cells left out.

2. Netlist patch
================

Synthesis of the patched RTL restructures logic far from the change, so the
patch is built by function, not by structure. The figures of the netlist
patch are listed in the table below.

============================================  ======
Item                                          Count
============================================  ======
Register, macro and port inputs changed       229
Registers added                               58
Logic cells copied from the patched netlist   209
Routed cells mended in place                  105
Nets cut at a kept pair (``side_low``)        5 of 8
Pins moved to new nets                        187
Dead cells removed                            27
============================================  ======

The first round's edited netlist differed from the patched synthesis at 32
output-FIFO inputs, whose change (a reply to DISPLACED landing in one entry)
was too rare for the 16,384 random patterns; the second round took them as
changed and was proved equal register by register. Every reused net was
first proved equal to its patched counterpart by a SAT solver.

3. Layout
=========

The new cells were placed from the drivers of their inputs and the loads of
their outputs, between x 1,758 and 2,844 um and y 257 and 885 um (the claim
and output units), and legalized with every other cell locked. Repair ran on
the new cells and nets only. The counts of the layout are listed in the
table below.

===========================================  =====
Item                                         Count
===========================================  =====
Cells added (logic, registers, repair)       385
Cells moved                                  0
Cells removed                                27
Cells resized                                0
Nets routed again                            713
Antenna violations after routing             0
===========================================  =====

The 58 registers joined 58 ungated leaves of the clk_core tree, each the
nearest with room: 3 to 7 sinks before, 4 to 8 after, none above the
fan-out limit of 8 (the leaf list is in ``eco.rpt``). They were inserted in
scan chain 5 between two flops of the claim unit, which grew from 1,632 to
1,690 flops; ``make eco-scan-shift`` passed on all eight chains.

4. Timing and proofs
====================

The final stage's slack of both revisions, with the flow's extraction, is
listed in the table below (``timing.rpt`` of each final stage; sign-off's
own figures are in the run table).

==========  ======  ====================  =======================
Clock       Corner  Base setup / hold     Revision 1 setup / hold
==========  ======  ====================  =======================
clk_core    slow    +0.389 / +0.062       +0.299 / +0.063
clk_core    fast    +2.396 / +0.037       +2.398 / +0.037
clk_trk     slow    +2.527 / +0.342       +2.527 / +0.342
clk_trk     fast    +3.784 / +0.106       +3.784 / +0.106
==========  ======  ====================  =======================

``make eco-equiv`` proved the patched synthesis equal to the patched RTL and
the routed revision equal to the patched synthesis register by register,
with scan_en at 0. ``make eco-bench`` and ``make eco-test`` passed on the
patched RTL: twelve runs, 100% lines and branches, and the mutant draws of
``runs/eco_bench.rst``.
