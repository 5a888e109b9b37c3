.. ============================================================================
.. synthesis_flat.rst: flat against kept-module synthesis of tgs
.. ============================================================================

=====================================
Run Record: Flat Synthesis
=====================================

1. Question
===========

The first full synthesis kept every module as a group, with logic optimized
across the borders, to give the area by module. It missed clk_core at the slow
corner by 0.80 ns by the synthesis estimate, in stage 2 of the gate lanes
(``s1_r02`` to ``s2_y0_sum``). The same lane built alone met 6.666 ns.

2. Cause
========

With the modules kept, the twelve gate lanes were built once for all their
places, against port times that synthesis guesses for a repeated module.
The lane's own stage-2 path then had less time than it has in the flat design.
Keeping the modules in place, with the ports of the RTL, did the same for the
lanes and moved the worst path to the gate input of stage 6.

3. Result
=========

The three builds of the same RTL at the slow corner are compared in the table
below. The estimated slack includes the wire, clock-tree and repair estimate
of synthesis. The worst and total slack are by ideal clocks and fan-out wires,
before any sizing, and serve only to rank the builds.

========================  =======  ==========  ===============  ==========  ==========
Build                     Cells    Area (um2)  Estimated slack  Worst (ns)  Total (ns)
========================  =======  ==========  ===============  ==========  ==========
Kept, across the borders  83,076   3,049,008   -0.80 ns         -1.565      -743.6
Kept in place             83,635   3,055,898   -0.29 ns         -1.314      -966.4
Flat                      83,699   3,058,676   +0.03 ns         -0.853      -85.1
========================  =======  ==========  ===============  ==========  ==========

These figures come before placement. The placed timing of the flat netlist is
recorded by the placement runs. The RTL changed after this comparison, and the
builds were not repeated on the later RTL.
