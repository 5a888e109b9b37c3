.. ============================================================================
.. views.rst: hand-off views of both revisions read back
.. ============================================================================

==========================================
Hand-off Views: Read-back and Comparison
==========================================

1. Runs
=======

``make views`` wrote the views of revision 0 from ``build/final`` and of
revision 1 from ``build/eco/final`` into ``build/views/base`` and
``build/views/eco``, on layouts equal to release 1.0's (``make
release-digests``). "Release 1.0" below is ``make views`` of commit 4db1872
in a clean clone (nominal SPEF from the layout tool's extraction); "1.0.1"
is the views of this release. The sign-off runs are the whole runs of the
base (``SIGNOFF PASS tgs: 30 passed``, 41 min 9 s with 10 cores) and of
revision 1 (``SIGNOFF PASS tgs_eco: 30 passed``, 38 min 29 s), both of
commit d474d16 in a clean clone with an empty build folder.

2. Abstract of the L
====================

The writer's abstract of release 1.0 has ``SIZE 3149.76 BY 2264.22`` and one
rectangle over the whole bounding box on each of eleven layers (LOCKED,
LOCKED1, LOCKED2, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2), notch
included. ``scripts/lef_abstract.py`` keeps its header, SIZE and pins and
clips each layer's obstructions to the DEF's outline (two rectangles each),
and adds the OVERLAP polygon of the six DIEAREA points. The read-back check
(``scripts/check_abstract.py``, ``abstract_check.txt``) gives for both
revisions: every layer from Metal1 to TopMetal2 obstructed, obstructions
covering 1.000 of the L's 5,988,677.6 um2, 118 pin shapes on Metal3, 134 on
Metal4, 73 supply shapes on TopMetal2, no shape outside the L or over the
notch, 254 pins equal to the DEF's 252 with VDD and VSS: PASS. On release
1.0's abstract the same check fails with 12 faults: no OVERLAP shape, and the
obstruction of each of the eleven layers overlaps the notch (``make
views-abstract-fault``).

Read around one instance of ``tgs`` in a 3.6 x 2.7 mm trial top with a
buffer placed 100 um inside the notch (``make views-abstract-trial``), both
layout tools read the OVERLAP polygon (as two rectangles) and the 22
obstruction rectangles. OpenROAD takes the buffer in the notch as legal:
``check_placement`` passes and detailed placement leaves it where it is. The
project's layout tool takes the instance's bounding box as its footprint: its
check fails on the buffer, its detailed placement moves the buffer 812.7 um
to above the block, and rows made over the notch do not change that. With
release 1.0's abstract OpenROAD fails the buffer too (overlap) and moves it
the same 812.7 um. Routing across the notch was not tried.

3. Models against the block
===========================

Each Liberty model was written in a session with one corner's libraries
loaded, from the functional constraints without ``set_driving_cell``, on the
SPEF of that corner, and read back around one instance; every port check
was compared with the routed block's own timing on the same SPEF
(``compare.txt``). Tolerance 0.010 ns of optimism and 0.050 ns of pessimism.

==========  ======  ===========  ======
Revision    Corner  Port checks  Result
==========  ======  ===========  ======
0           slow    418          PASS
0           fast    418          PASS
1           slow    418          PASS
1           fast    418          PASS
Grade       slow    418          PASS
Grade       fast    418          PASS
==========  ======  ===========  ======

The grade's rows come from ``make views-grade`` in the clean clone of run 19
(commit b8a822d); its worst figures are 0.0052 ns of pessimism (slow, late
clock-to-output) and 0.0001 ns of optimism.

4. SPEF at sign-off's RC
========================

Each corner's SPEF is now extracted as sign-off extracts: OpenROAD on the
routed DEF, the kit's extraction rules and the technology LEF's via
resistances, then every capacitance times 1.12 (slow) or 0.88 (fast), as
sign-off's note gives its maximum and minimum RC. The nominal extraction
equals sign-off's own nominal SPEF of the base byte for byte but for its
date. The layout tool's own extraction with the same rules read a median
6.5% more net capacitance (mean 9.6%), which is why it is not used here.

The model's port figures changed as below from release 1.0 to 1.0.1 (1.0.1
minus 1.0, ns; setup and hold are the input's setup and hold times, late and
early the clock-to-output; 150 input and 59 output checks).

==========  ======  =========================  =========================  =========================  =========================
Revision    Corner  Input setup                Input hold                 Output late                Output early
==========  ======  =========================  =========================  =========================  =========================
0           slow    -0.042 (-0.179 to +0.046)  +0.060 (-0.013 to +0.229)  +0.290 (+0.052 to +0.375)  +0.252 (+0.044 to +0.318)
0           fast    -0.049 (-0.120 to -0.013)  +0.052 (+0.016 to +0.134)  +0.092 (+0.012 to +0.111)  +0.077 (+0.010 to +0.092)
1           slow    -0.043 (-0.180 to +0.046)  +0.060 (-0.013 to +0.231)  +0.291 (+0.052 to +0.376)  +0.253 (+0.044 to +0.319)
1           fast    -0.049 (-0.120 to -0.013)  +0.052 (+0.016 to +0.134)  +0.092 (+0.012 to +0.111)  +0.077 (+0.010 to +0.093)
==========  ======  =========================  =========================  =========================  =========================

5. Models against sign-off
==========================

``scripts/compare_signoff.py`` compares each model with the timing table of
a whole sign-off run at the same corner (``timing/func/CORNER/sta.tsv``):
sign-off's slack of a port is taken into the model's frame with the
reference register's latency that sign-off lists and the constraints'
derates. Every output is in that table; an input is there where it starts
some endpoint's worst path, so 126 of 150 input setup checks and 36 of 150
input hold checks at the slow corner, and 130 and 27 at the fast one, are
not compared; they are listed in each ``signoff_compare.txt``. The translation leaves
out the clock reconvergence credit that sign-off gives port paths between
the reference register and the port's register (up to about 0.25 ns here),
so the tolerance is 0.150 ns of optimism and 0.400 ns of pessimism; the
close comparison is the one with the block, above. Optimism is positive
where the model promises more than sign-off gives (ns).

==========  ======  ==========  =================  =================  =================  =================  ======
Revision    Corner  Views       Input setup        Input hold         Output late        Output early       Result
==========  ======  ==========  =================  =================  =================  =================  ======
0           slow    1.0         -0.358 to +0.033   +0.002 to +0.258   +0.049 to +0.186   -0.676 to -0.253   FAIL
0           slow    1.0.1       -0.218 to +0.138   -0.137 to +0.074   -0.218 to -0.001   -0.381 to -0.209   PASS
0           fast    1.0         -0.208 to -0.046   +0.028 to +0.134   -0.084 to +0.008   -0.251 to -0.093
0           fast    1.0.1       -0.091 to +0.024   -0.043 to +0.019   -0.124 to -0.016   -0.174 to -0.082
1           slow    1.0         -0.359 to +0.033   +0.002 to +0.260   +0.049 to +0.186   -0.677 to -0.253   FAIL
1           slow    1.0.1       -0.218 to +0.138   -0.137 to +0.074   -0.219 to -0.001   -0.382 to -0.209   PASS
1           fast    1.0         -0.208 to -0.046   +0.028 to +0.134   -0.083 to +0.008   -0.251 to -0.093
1           fast    1.0.1       -0.091 to +0.024   -0.043 to +0.019   -0.124 to -0.016   -0.174 to -0.082
Grade       slow    1.1         -0.152 to +0.097   -0.158 to +0.058   -0.253 to -0.010   -0.412 to -0.195   FAIL
Grade       fast    1.1         -0.078 to +0.006   -0.049 to +0.017   -0.136 to -0.016   -0.179 to -0.076
==========  ======  ==========  =================  =================  =================  =================  ======

The grade's rows compare its models with run 19's timing tables (``make
build/views/g180/signoff_compare.txt`` in that clone). They FAIL on
pessimism, not optimism: the slow model gives scan_out[0] and scan_out[1]
their earliest change 0.412 ns before sign-off's figure, over the 0.400 ns
bound (4.106 against 4.518 ns for scan_out[0]); the least pessimistic of the
59 outputs is 0.195 ns. The bound stays; the miss is listed in the README.
The translation leaves out the clock reconvergence credit; a probe (a
scratch script, not committed) that timed scan_out[0]'s hold path in the
layout tool on the same slow SPEF and the grade's functional constraints
(as the project writes them, not sign-off's effective constraints, which
add their own reference register) read 0.114 ns of that credit and a data
arrival of 4.184 ns, so the credit explains only part of the miss and the
rest is not explained. The result is per revision and view set, both corners together. Release
1.0's slow models promised clock-to-output up to 0.186 ns earlier than
sign-off's timing and input hold up to 0.258 ns shorter; 1.0.1's promise no
output earlier than sign-off at either corner. The largest optimism left is
scan_in[0]'s setup at the slow corner (0.138 ns) and trk_data[39]'s hold
(0.074 ns), inside the stated tolerance but not explained here. The
comparison fails, as it must, on the base's slow model with every figure
made 0.1 ns more optimistic (``make views-signoff-fault``). CI compares with
the timing tables of its layout checks (``--only`` runs with the same
extraction and timing), not with a whole run.

Not done: the models were read back in OpenROAD and the layout tool, not in
a second timing tool.
