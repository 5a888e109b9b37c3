.. ============================================================================
.. backend_first_route.rst: first clock tree, route and GDS at full size
.. ============================================================================

========================================
Run Record: First Clock Tree and Routing
========================================

1. Run
======

The scan-stitched placement was taken through the clock trees, timing repair
at two corners, global and detailed routing, fill and the GDS merge. Timing
is at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for
the cells, -55 C for the SRAMs) in one session, with 5% derates, the
specification's uncertainties, propagated clocks and port budgets from the
mean register arrival. The routed figures use the router's extraction rules.
The whole back end ran in 99 s with four threads.

.. figure:: routed_full_size.png

   Routed design. The bank tiles stand in the west column, the tag rows and
   the claim table in the control region under the notch.

2. Results
==========

The slack after each stage is given in the table below. The tree stage is
before any repair. Hold is the worst hold slack of the clock at that corner.

==========  ========  ======  ========  ========  =========
Stage       Clock     Corner  WNS (ns)  TNS (ns)  Hold (ns)
==========  ========  ======  ========  ========  =========
cts         clk_core  slow    +0.002    0.000     -0.226
cts         clk_core  fast    +2.009    0.000     -0.158
cts_repair  clk_core  slow    +0.300    0.000     +0.172
cts_repair  clk_core  fast    +2.063    0.000     +0.100
grt         clk_core  slow    +0.239    0.000     +0.219
grt         clk_core  fast    +2.181    0.000     +0.100
final       clk_core  slow    +0.102    0.000     +0.144
final       clk_core  fast    +2.254    0.000     +0.058
final       clk_trk   slow    +2.480    0.000     +0.266
final       clk_trk   fast    +3.767    0.000     +0.073
==========  ========  ======  ========  ========  =========

The other figures of the run are listed below.

===================================  ==========================================
Item                                 Figure
===================================  ==========================================
clk_core tree                        2,226 buffers, latency 2.39 to 2.48 ns, skew 96 ps
clk_trk tree                         194 buffers, latency 0.98 to 1.00 ns, skew 28 ps
Macro clock lead, slow corner        0.20 to 1.07 ns (target 0.8 ns)
Hold buffers                         1,276 at the tree, 982 at global route
Global-route overflow                25 tracks on 22 edges over the adjusted capacity, none over the real one
Router DRC violations                0
Antenna violations                   0 (47 diodes)
Cell area, fill excluded             3.505 mm2 with macros, 52% of the core
Stage times (s)                      cts 11.9, cts_repair 16.5, grt 12.1, drt 24.4, fill 1.1, final 4.3
===================================  ==========================================

3. Findings and fixes
=====================

3.1 Buffer distance at the root
-------------------------------

With a buffer distance of 160 um the tree builder could not keep the
distance and built the clk_core tree in pairs, 46 levels deep.

.. code-block:: text

   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
   [INFO CTS-0901]  Latency 5863.7 - 5958.7 ps, skew 95.0 ps, largest slew at a register 110.7 ps

The distance was dropped and the fanout limit of 8 is kept by the cluster
size alone, as compared below on the unstitched placement.

==========================  ========  ========  ==========  ==========
Tree of clk_core            Buffers   Levels    Latency     Skew
==========================  ========  ========  ==========  ==========
Buffer distance 160 um      3,383     42 - 46   5.86 ns     95 ps
No distance, skew 150 ps    2,274     10 - 13   2.19 ns     115 ps
==========================  ========  ========  ==========  ==========

3.2 Root of clk_core
--------------------

A buffer inserted at the core's mid-height beside the east spine was moved
by the tree builder into a branch, and the tree was rooted at the west port
again. Building the tree on the root buffer's net alone kept the root but
left the 125 gated branches unbalanced (registers 5.6 ns apart). The root
buffer is now marked dont_touch before the tree is built, which keeps it in
place and balances every branch behind it. The root adds about 0.3 ns of
latency against a tree rooted at the port.

3.3 Early macro clocks
----------------------

The macro clock pins are taken off clk_core while the register tree is
built, and each macro then gets a buffer at its clock pin, fed from the tree
buffer that comes nearest the target of 0.8 ns ahead of the register mean.
Three rounds correct the choice from the measured arrival. The leads came
out between 0.20 and 1.07 ns at the slow corner (0.08 to 0.52 ns at the fast
one), because few upper-level tree buffers lie near the bank macros. The
per-macro figures are written to ``build/cts/macro_clocks.txt``. With these
leads hold repair closed every SRAM input with the 0.1 ns margin, and the
read paths met setup.

3.4 Congestion
--------------

Global routing ended with 25 tracks over the adjusted capacity, all on
Metal2 and Metal4 edges that still had free tracks. The tightest spot is in
the east spine under the notch corner, as the plan foresaw, with a second one
beside the east end of the claim macro.

.. code-block:: text

   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1771.2, 1238.4) (1800.0, 1267.2) um: 94% of what detailed routing can fill

Detailed routing closed with no violation, so the adjustments were kept.

4. Not checked
==============

The sign-off command was not run on this layout, so the port skew, clock
slew, IR drop, KLayout DRC and LVS are unchecked. The routed netlist was not
proved equivalent to the RTL, although repair rebuilt 324 cones of logic.
The fast-corner hold of clk_core ends at +0.058 ns, below the 0.1 ns repair
margin. Pin shapes go to the kit's pin datatype (2) with labels on
datatype 25. The SRAM timing is the kit's slow and fast Liberty.
