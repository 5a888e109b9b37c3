.. ============================================================================
.. releases.rst: release history of tgs
.. ============================================================================

=====================================
TGS Releases
=====================================

1. Release 1.0
==============

Release 1.0 is built from commit 40e7979: RTL, bench, constraints, flow, the
functional revision's patches and the ECO stage. Later commits of that
release changed documents and run records only. Both revisions ended SIGNOFF
PASS with the release bars (runs 10 and 13), CI passed on that commit (23
steps in 29 minutes, from a clean clone with an empty HOME), ``make signoff``
rebuilt both revisions from a clean checkout and ran both sign-offs, and
``make views`` wrote their hand-off views: database, GDS, LEF, Liberty at the
slow and fast corners, netlists, SPEF and the SDC of both modes. The
delivered pin order is ``doc/pin_order.csv``. Revision 1 added 385 cells,
moved none, removed 27 and resized none.

2. Release 1.0.1
================

Release 1.0.1, commit 3a0d39b, changes the hand-off views and their checks
only. Both revisions' layouts are those of release 1.0. The changes are
listed below.

* The LEF abstract is the L: obstructions clipped to the outline on every
  layer, the notch free, and an OVERLAP polygon equal to DIEAREA. A
  layer-by-layer read-back check passes on both revisions and fails on
  release 1.0's abstract.
* Each corner's SPEF is extracted as sign-off extracts (the open layout tool
  on the DEF, the kit's rules, the LEF's via resistances) at sign-off's RC,
  capacitance times 1.12 (slow) and 0.88 (fast), and each Liberty model is
  written from it. The models are compared with the routed block (0.010 ns)
  and with a whole sign-off run's port timing (0.150 ns). The figures before
  and after are in ``runs/views.rst``.
* Both revisions' DEF and GDS equal release 1.0's (``make release-digests``
  against ``signoff/released_layouts.txt``), in a clean clone of d474d16 with
  an empty build folder and in the working checkout at 3a0d39b. The whole
  sign-offs of d474d16 (runs 16 and 17) passed again: ``SIGNOFF PASS tgs: 30
  passed`` and ``SIGNOFF PASS tgs_eco: 30 passed``.

3. Release 1.1
==============

Release 1.1, commit 66e2be2, adds the 180 MHz speed grade of revision 0,
signed off with the release bars (run 20), in the same footprint. Both
revisions' layouts are release 1.0's. The changes are listed below.

* ``signoff/tgs_180.toml`` with the locked ``signoff/tgs_180.limits.toml``,
  the grade's design description and SDC, and ``grade/`` (settings and make
  rules) for its build in ``build/g180``.
* The flow's closure stages that the grade uses (repair on routed wires, SRAM
  clock feeds through buffer chains, input repeater chains and the scripted
  ECO on sign-off's parasitics) are off in the base's settings.
* The grade's DEF and GDS digests are in ``signoff/released_layouts.txt``,
  and ``make grade-digest`` checks each new build of the grade against them.
  Runs 18 to 20 gave the same layout.
* The grade's models missed the comparison with sign-off on pessimism, by
  0.012 ns on two outputs at the slow corner.

Runs 19 (clean clone of b8a822d, ``--record``) and 20 (clean clone of
66e2be2, ``--release``) gave ``SIGNOFF PASS tgs_180``. Later commits of that
release changed CI, the writing of content stamps and documents. ``make
signoff`` took 2 h 58 min for the three layouts from a clean checkout of
d00c8f9, with SIGNOFF PASS on each and the grade's model comparison failing
as listed.

4. Release 1.2
==============

Release 1.2 is a new tape-out database. Revisions 0 and 1 carry spare cells
for metal-only changes (plan, section 9.1), so their layouts, base layers
included, are new mask sets with the same function. Release 1.0's layouts
stay buildable from their commits, and their digests stay in
``signoff/released_layouts.txt`` as history. Revision 2 adds the LIMIT
register (interface specification, section 12) as a change in metal and via
masks only against release 1.2's revision 1. The 180 MHz grade keeps release
1.1's layout, which has no spare cells. The changes are listed below.

* Spare cells: 109 groups of 16 cells (1,744 spares, 545 tie cells, 1.67% of
  the standard cells), no standard cell farther than 183.8 um from a group,
  created by the flow after detailed placement (``flow/spares.tcl``) and
  measured by ``scripts/spare_report.py``.
* Revision 1 is rebuilt by its ECO stage on the new base. Its new registers
  now move into the box of the clock leaf they join, since the spare flops
  fill leaves near the claim unit (``runs/spare_cells.rst``).
* Revision 2: the RTL and bench patches in ``rev2/``, the spare mapping
  (``scripts/spare_map.py``), the metal-only layout stage
  (``flow/rev2_eco.tcl``), the mask check (``scripts/mask_diff.py``) and
  ``signoff/tgs_rev2.toml``.
* The models' comparison with sign-off reads output checks as sign-off's
  timer does, which closes the speed grade's earlier miss (``runs/views.rst``,
  section 6).

The layouts of release 1.2 were signed off with the release bars, each in a
clean clone with an empty build folder, as listed in the table below. The
commits differ in records and documents only, and every later build of
their layout files equals the digests in ``signoff/released_layouts.txt``.
Release 1.2 is commit c4bb279.

==========  =======  ========  ==========================================
Layout      Run      Commit    Verdict
==========  =======  ========  ==========================================
Revision 0  22       04e63d8   ``SIGNOFF PASS tgs: 30 passed``
Revision 1  27       49afe75   ``SIGNOFF PASS tgs_eco: 30 passed``
Revision 2  29       c4bb279   ``SIGNOFF PASS tgs_rev2: 30 passed``
Grade       20       66e2be2   ``SIGNOFF PASS tgs_180: 29 passed`` (1.1)
==========  =======  ========  ==========================================

Runs 24 and 26 of revision 1 failed on the way, on the clock-pin slew and on
the recorded wire length (``runs/README.rst``).


5. Release 1.3
==============

Release 1.3 adds revision 3, a full mask set with revision 2's function at
lower power, for the chip's next tracker. Its RTL is revision 2's with 58
more clock gates (``rev3/rtl.patch``), proved equal to revision 2's RTL
register by register with the gates as enables. It is laid out again in
revision 0's footprint: outline, macro sites, pins, pin order and power
grid are the base's, with the base's spare plan and eight scan chains.
Release 1.2's layouts and the 180 MHz grade are unchanged and stay equal to
their digests. The changes are listed below.

* Revision 3: ``rev3/`` (RTL patch, sources, bench plumbing, proof, layout),
  ``signoff/tgs_rev3.toml`` with the locked limits and the power goal, and
  the digest row rev3-1.3.
* The specification's power budget (plan, section 10.1) and the flow's own
  power estimate of any layout stage (``make power-estimate``).
* Revision 2's metal-only stage seen on planted faults
  (``runs/rev2_stage_faults.rst``).
* The floorplan check accepts hold repair's delay cells on the scan enable
  tree.

Revision 3 draws 89.7 mW at the workload against revision 2's 121.0 mW.
Its sign-off runs are listed in the table below.

==========  =======  ========  ==========================================
Layout      Run      Commit    Verdict
==========  =======  ========  ==========================================
Revision 3  32       cef4068   ``SIGNOFF PASS tgs_rev3: 30 passed``
==========  =======  ========  ==========================================

Run 32 ran with the release bars in the clean clone of runs 30 and 31
pulled to cef4068, whose layout files are those of 392b2c1. Its record check
compares with the rows that run 31 wrote with ``--record``. Release 1.3 is
commit cef4068. Run
30, on revision 3's first RTL (f6773c7), failed sign-off's RTL and mutant
checks, which could not read four arrays loaded behind a clock gate for
each word, and the frozen check, whose reference layout the make target had
not built (review table, row L15).

After release 1.3, and with no change to any layout file: revision 3's proof
pairs every register by name, since the first CI run of the fifth group
ended the planted change's proof without a verdict, and a second planted
change narrows a new gate's enable (``runs/rev3_proof.rst``); two gaps of
the makefiles under make -j were closed. CI then took 31 min 55 s (51e98d3)
and ``make -j4 signoff`` 150 minutes with all five levels passing (28334d1,
run 33).

6. Release 1.4
==============

Release 1.4 lays out all five layouts again with the detection input
mended: a detection or a frame end right behind a frame end now waits for
the next frame's DETECT (interface specification, section 5), where it used
to act in the frame that was ending. The mend is in the base's RTL, which
every revision and the speed grade carry. The changes are listed below.

* ``rtl/tgs_det_in.sv``: DETECT is the phase register qualified by the
  registered frame-end pulse. The bench case ``frame_end_gaps`` fails on the
  RTL before the mend in every bench and passes after it.
* The shift mode times ``scan_en`` against the tester's budget at both
  corners, with every path from it held to one shift period, and the layout
  constraints give it six clk_core periods on every path. The unread-input
  allowance lists its bits one by one.
* The footprint is frozen as released (``flow/footprint``): the floorplan
  is no longer derived from the cell area of each synthesis.
* Spare groups cover every row within 180 um, not only the placed cells:
  127 groups in revisions 0 to 2 and 120 in revision 3.
* Revision 1's ECO stage places its new logic by incremental global
  placement, keeps its new registers off clock leaves that feed an SRAM
  clock, and builds an input anew before copying its cone whole.
* CI runs coverage and mutants of every revision's bench, the early check of
  every level and the four-state check of every revision's RTL, and ``make
  signoff`` runs the four-state checks.

The layouts were signed off with the release bars one at a time, on the
working checkout's build of the layout files of 08fffa9, whose digests are
in ``signoff/released_layouts.txt``. The runs are listed in the table below
(``runs/README.rst``).

==============  =======  ==========================================
Layout          Run      Verdict
==============  =======  ==========================================
Revision 0      36       ``SIGNOFF PASS tgs: 31 passed``
Revision 1      38       ``SIGNOFF PASS tgs_eco: 31 passed``
Revision 2      39       ``SIGNOFF FAIL tgs_rev2: 30 passed; failed: slack``
Revision 3      37       ``SIGNOFF PASS tgs_rev3: 31 passed``
Speed grade     35       ``SIGNOFF PASS tgs_180: 30 passed``
==============  =======  ==========================================

Revision 2 of release 1.4 is not signed off. Run 39 signed off a build of
the working checkout whose spare mapping the committed files do not give
again; the clean build, whose digest is the rev2-1.4 row, maps the patch
onto 61 spares and misses setup by 5.526 ns at the slow corner, which is on
the pending list (``runs/release_1_4.rst``, section 6). Release 1.2's revision 2 is signed
off but carries the detection input before the mend. Release 1.5 replaces
release 1.4's revision 2.

7. Release 1.5
==============

Release 1.5 maps revision 2 again onto its spare cells and signs it off.
Release 1.4's mapping gave 16 or 49 gates from the same committed files,
since the patterns it added after each failed proof were the checker's
counterexamples, which depend on the checker's threads. The changes are
listed below (``runs/release_1_5.rst``).

* The mapping solves the patterns itself, with the SAT solver it already
  used, up to four for each input that the proof finds different, and
  copies an input's cone whole only after three failed rounds. Runs at 1,
  2 and 4 checker threads write the same edits.
* A mend of a net whose one load is an inverter takes the inverter's place,
  which saves two stages; the inverter stays with its output open.
* The patch is mapped onto the spare types for delay, under the arrival of
  each input in revision 1, so that the late inputs enter the last stages.

Revision 2 now uses 24 spares (16 gates of the patch on 22 spare gates, and
2 spare flops), reroutes 84 nets, changes Metal1 to Metal5 and Via1 to Via4
only, and passes its proofs, shift simulation and checks. Revisions 0, 1
and 3 and the speed grade are release 1.4's layouts, with the same digests.
The sign-offs of release 1.5 are listed in the table below.

==============  =======  ==========================================
Layout          Run      Verdict
==============  =======  ==========================================
Revision 0      36       ``SIGNOFF PASS tgs: 31 passed``
Revision 1      38       ``SIGNOFF PASS tgs_eco: 31 passed``
Revision 2      41       ``SIGNOFF PASS tgs_rev2: 31 passed``
Revision 3      37       ``SIGNOFF PASS tgs_rev3: 31 passed``
Speed grade     35       ``SIGNOFF PASS tgs_180: 30 passed``
==============  =======  ==========================================

Run 41 ran with ``--release`` on the working checkout's build of aa151fd,
whose revision 2 DEF and GDS are the rev2-1.5 row of
``signoff/released_layouts.txt``: setup +0.146 ns, hold +0.057 ns,
118.9 mW. CI at 26db5f3 rebuilt all five layouts from a clean clone,
each equal to its release 1.5 digest, wrote and compared their views, and
passed 79 steps in 27 min 2 s.
