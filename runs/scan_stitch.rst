.. ============================================================================
.. scan_stitch.rst: scan chains, scan enable tree and its constraint
.. ============================================================================

=====================================
Run Record: Scan Stitching
=====================================

1. Run
======

The eight chains were stitched by location on the detailed placement, with
the scan_en tree rebuilt, in the CI run of commit e8a60f7 (run 5 of the run
table). The chains are listed in the table below.

=======  ========  ======  =================================================
Chain    Clock     Flops   Order
=======  ========  ======  =================================================
0 to 6   clk_core  1,632   West-to-east strips of equal flop count, each a
         clk_core  or      serpentine through 40 um bands from the south edge
                   1,633
7        clk_trk   887     The same through the clk_trk flops
=======  ========  ======  =================================================

Each synchronizer's first stage is followed in its chain by its own second
stage, so no chain ends on a first stage. The shift simulation passed every
chain (``SCAN PASS: 8 chains``) and failed as it must on a copy with one scan
input moved (66 errors on chain 3).

2. Finding and fix
==================

The first stitched run missed clk_core by 0.914 ns (TNS -6.61 ns, 37
endpoints), every failing path from the ``scan_en`` port. The layout
constraints leave ``scan_en`` free so that the shift paths get hold repair,
which timed it as a 2 ns functional input into 12,441 enable pins across the
die in one 6.666 ns cycle. It changes only in shift, where the clocks run at
40 ns and sign-off's shift mode times it against its 10 ns budget. The layout
constraints now give it the six clk_core cycles of one shift period.

The result is given in the table below.

==================  ==============  ==============
clk_core, stitched  Before the fix  After the fix
==================  ==============  ==============
WNS (ns)            -0.914          +0.225
TNS (ns)            -6.61           0.000
Hold (ns)           -0.641          -0.652
==================  ==============  ==============

Hold is not repaired before the clock tree. Shift-mode timing of the
stitched placement was not checked.
