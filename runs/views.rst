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
a sign-off run at the same corner (``timing/func/CORNER/sta.tsv``):
sign-off's slack of a port is taken into the model's frame with the
reference register's latency that sign-off lists and the constraints'
derates. The model is read back for this comparison as sign-off drives the
block, with the functional constraints as written, ``set_driving_cell``
included, and the corner's cell library loaded beside the model
(``compare/driven_CORNER.txt``). Every output is in sign-off's table; an
input is there where it starts some endpoint's worst path, so 131 of 150
input setup checks and 19 of 150 input hold checks of the grade at the slow
corner are not compared, and they are listed in each
``signoff_compare.txt``. The tolerance is 0.150 ns of optimism and 0.400 ns
of pessimism; the close comparison is the one with the block, above.
Optimism is positive where the model promises more than sign-off gives
(ns).

The rows below were measured with the earlier translation and without the
drive (section 6) and are kept as they were measured.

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

The grade's rows compare its models with run 19's timing tables. They
failed on pessimism: the slow model gave scan_out[0] and scan_out[1] their
earliest change 0.412 ns before sign-off's translated figure (4.106 against
4.518 ns for scan_out[0]). Release 1.0's slow models promised clock-to-output
up to 0.186 ns earlier than sign-off's translated timing and input hold up
to 0.258 ns shorter. The result is per revision and view set, both corners
together.

6. The grade's pessimism
========================

The grade's miss was found in the comparison, not in the model. The grade
was built from the working tree (``make grade-flow``, equal to release
1.1's layout by ``make grade-digest``), its views were written (``make
views-grade``), and sign-off's timing was run on it (``signoff run
signoff/tgs_180.toml --only slack --out build/signoff/g180-timing-h5``:
slack PASS, setup +0.084 ns, hold +0.089 ns, as in run 19). The earlier
comparison of these views against that run failed as listed, by 0.412 ns on
scan_out[0] and scan_out[1].

The hold path of scan_out[0] was then timed in a session of OpenROAD set up
as sign-off's (its libraries, the SPEF that it extracted, the functional
constraints with ``::clock_tree_built`` set), which gives sign-off's slack
exactly. Sign-off's timer checks an output's hold against the early arrival
of the reference register, on the same side as the data path, and gives no
clock reconvergence credit:

.. code-block:: text

   2.5990 ^ g_bank[3].u_bank.capture[104]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
   4.2492   data arrival time
   2.5547 ^ g_lane[9].u_lane.s3_y0[19]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
   0.0000   2.6047   clock reconvergence pessimism
   1.6445   slack (MET)

The layout tool, on the same layout and constraints, picks another
reference register, takes its late arrival and credits the common clock
path, which is what the earlier probe read:

.. code-block:: text

   2.8471 ^ u_bin.word_data[3][61]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
  -0.1142   2.7829   clock reconvergence pessimism
   1.4012   slack (MET)

The comparison had translated an output's slack as the layout tool times
it: early checks with the reference's late latency and late checks with its
early latency. Each clk_core output figure of sign-off was thus moved by
the derate spread times the reference latency, 0.10 x 2.689 = 0.269 ns at
the slow corner, early outputs later and late outputs earlier, and each
clk_trk output by 0.10 x 0.945 = 0.095 ns. The block timed as sign-off
times it, read through the comparison in place of a model, came out 0.269 ns
pessimistic on every clk_core output with the earlier translation, and
within 0.0001 ns of sign-off on all 268 port checks of sign-off's table at
the slow corner with the corrected one.

Two smaller causes remain between a model and sign-off, both outside the
model's arcs. Sign-off drives every input, clk_core included, through
sg13g2_buf_4, which the model's read-back had left out. Sign-off also times
with the cell library of the open flow's IHP platform (revision 0.1.3),
while the project and its models use revision 0.1.4 from the PDK's
``libs.ref``, whose delay tables and pin capacitances differ. The steps for
scan_out[0]'s earliest change at the slow corner are listed in the table
below.

==========================================================  ===========  ===========
Figure for scan_out[0], early, slow corner                  Value (ns)   Step (ns)
==========================================================  ===========  ===========
Model read back without drive                               4.106
Model read back driven as sign-off drives the block         4.185        +0.079
Block timed as sign-off times it, library 0.1.4             4.183        -0.002
Block timed as sign-off times it, library 0.1.3             4.249        +0.066
Sign-off's slack with the earlier translation               4.518        +0.269
==========================================================  ===========  ===========

``scripts/compare_signoff.py`` now translates an output's slack with the
reference latency on the data path's side, and ``flow/views.mk`` compares
sign-off with the model read back driven (``compare/driven_CORNER.txt``).
The bounds are unchanged. The library revision is left as it is: the models
are written with the libraries that the project builds with. Over all 150
inputs and 59 outputs of the grade at the slow corner, the block in
sign-off's surroundings reads 0.011 to 0.112 ns more pessimistic with
library 0.1.4 than with 0.1.3, and the driven model lies within 0.044 ns of
that block.

The comparison before and after the change is given in the table below. The
grade is compared with the run named above. Revisions 0 and 1 are the
layouts built from the same working tree, which carry the spare cells and
differ from release 1.0's. Revision 0 is compared with the timing tables of
a whole sign-off run of that layout, and revision 1 with ``signoff run
signoff/tgs_eco.toml --only slack --out build/signoff/eco-timing-h5`` (slack
PASS). "Before" is the earlier script on the undriven read-back.

==========  ======  ======  =================  =================  =================  =================  ======
Layout      Corner  Script  Input setup        Input hold         Output late        Output early       Result
==========  ======  ======  =================  =================  =================  =================  ======
Grade       slow    before  -0.152 to +0.097   -0.158 to +0.058   -0.253 to -0.010   -0.412 to -0.195   FAIL
Grade       fast    before  -0.078 to +0.006   -0.049 to +0.017   -0.136 to -0.016   -0.178 to -0.076
Grade       slow    after   -0.112 to -0.007   -0.108 to -0.007   -0.076 to -0.020   -0.064 to -0.010   PASS
Grade       fast    after   -0.066 to -0.005   -0.030 to -0.006   -0.048 to -0.011   -0.033 to -0.006
0           slow    before  -0.157 to +0.097   -0.145 to +0.065   -0.225 to -0.011   -0.387 to -0.202   PASS
0           fast    before  -0.082 to +0.010   -0.046 to +0.017   -0.125 to -0.018   -0.173 to -0.079
0           slow    after   -0.108 to -0.011   -0.139 to -0.017   -0.078 to -0.023   -0.069 to -0.013   PASS
0           fast    after   -0.065 to -0.007   -0.048 to -0.010   -0.048 to -0.013   -0.039 to -0.008
1           slow    before  -0.267 to +0.097   -0.145 to +0.065   -0.226 to -0.011   -0.388 to -0.202   PASS
1           fast    before  -0.082 to +0.010   -0.046 to +0.017   -0.125 to -0.018   -0.174 to -0.079
1           slow    after   -0.234 to -0.011   -0.139 to -0.017   -0.078 to -0.023   -0.069 to -0.013   PASS
1           fast    after   -0.064 to -0.007   -0.048 to -0.010   -0.048 to -0.013   -0.039 to -0.008
==========  ======  ======  =================  =================  =================  =================  ======

After the change no check of any layout is optimistic, so a shift of 0.1 ns
no longer fails the 0.150 ns bound on revision 0. The planted fault of
``make views-signoff-fault`` is therefore every figure made 0.2 ns more
optimistic, which fails on 21 checks of revision 0. Revision 1's worst input
setup (out_ready, 0.234 ns) was not taken apart. CI compares with the
timing tables of its layout checks (``--only`` runs with the same
extraction and timing), not with a whole run.

7. Release 1.2
==============

``make views`` wrote the views of all four layouts on the working
checkout's builds of c4bb279's layout files, which equal the released
digests of release 1.2 and of the grade. Each model was compared with the
routed block and with the timing tables of a whole sign-off run of its
layout: run 22 for revision 0, run 27 for revision 1, run 29 for revision 2
and, for the grade, the ``--only slack`` run of section 6. The results are
listed in the table below (optimism of the model in ns, negative where it is
pessimistic).

==========  ===============  =============  ==================  ==================  ======
Layout      Abstract check   Against block  Slow, sign-off      Fast, sign-off      Result
==========  ===============  =============  ==================  ==================  ======
0           PASS, 0 faults   PASS           -0.139 to -0.011    -0.065 to -0.007    PASS
1           PASS, 0 faults   PASS           -0.139 to -0.011    -0.064 to -0.007    PASS
2           PASS, 0 faults   PASS           -0.219 to -0.011    -0.065 to -0.007    PASS
Grade       PASS, 0 faults   PASS           -0.112 to -0.007    -0.066 to -0.005    PASS
==========  ===============  =============  ==================  ==================  ======

The pin order read back from each DEF equals ``doc/pin_order.csv``.

8. Not done
===========

The models were read back in OpenROAD and the layout tool, not in a second
timing tool. The grade's comparison was run against a ``--only slack`` run
and not against a whole sign-off run, and no whole ``make signoff`` was run.
