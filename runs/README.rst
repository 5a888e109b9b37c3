.. ============================================================================
.. README.rst: table of layout and sign-off runs of tgs
.. ============================================================================

=====================
TGS Run Table
=====================

1. Runs
=======

Each run that decided something has a record beside this table. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates, the specification's
uncertainties and ideal clocks, on placement wire estimates. WNS and TNS are
for clk_core; hold is the worst hold slack before any hold repair. Area is
standard cells and macros over the L-shaped core.

The runs are listed in the table below, oldest first.

====  ========  ==================  ========  =======  =======  ========  =====  ===============  ===============================
Run   Commit    Stage reached       WNS (ns)  TNS      Hold     Overflow  DRC    Area (mm2)       Record
====  ========  ==================  ========  =======  =======  ========  =====  ===============  ===============================
1     caa67fd   synthesis           +0.03     ---      ---      ---       ---    3.059 (est.)     synthesis_flat.rst
2     (tree)    detailed placement  -1.006    -35.7    ---      ---       ---    ---              rtl_timing.rst
3     687c578   detailed placement  -0.213    -1.054   -0.694   74 (gr)   ---    1.638 + 1.785    rtl_timing.rst
4     75f77ad   detailed placement  -0.213    -1.054   -0.694   ---       ---    1.638 + 1.785    rtl_timing.rst
5     e8a60f7   scan stitched       +0.225    0.000    -0.652   ---       ---    ---              scan_stitch.rst
6     (tree)    GDS                 +0.102    0.000    +0.058   25 (adj)  0      3.505            backend_first_route.rst
7     d716d20   sign-off            ---       ---      ---      ---       3      ---              signoff_first_pass.rst
8     cd9cc26   SIGNOFF PASS        +0.449    0.000    +0.050   ---       0      1.721 + 1.785    signoff_first_pass.rst
9     4a59349   SIGNOFF PASS        +0.449    0.000    +0.050   ---       0      1.721 + 1.785    signoff_base_clean.rst
10    b64fd4f   SIGNOFF PASS        +0.449    0.000    +0.050   ---       0      1.721 + 1.785    signoff_base_release.rst
T1-3  (tree)    GDS, revision 1     -2.025    ---      ---      ---       0      ---              eco_trials.rst
11    32268ab   GDS, revision 1     +0.299    0.000    +0.063   ---       0      1.727 + 1.785    eco_revision.rst
12    40e7979   SIGNOFF PASS        +0.346    0.000    +0.050   ---       0      1.727 + 1.785    signoff_eco.rst
13    40e7979   SIGNOFF PASS        +0.346    0.000    +0.050   ---       0      1.727 + 1.785    signoff_eco.rst
16    d474d16   SIGNOFF PASS        +0.449    0.000    +0.050   ---       0      1.721 + 1.785    views.rst
17    d474d16   SIGNOFF PASS        +0.346    0.000    +0.050   ---       0      1.727 + 1.785    views.rst
G1-9  (tree)    GDS, 180 MHz grade  +0.084    0.000    +0.089   ---       0      ---              grade_closure.rst
18    b8a822d   SIGNOFF FAIL        +0.084    0.000    +0.089   ---       0      1.724 + 1.785    signoff_grade.rst
19    b8a822d   SIGNOFF PASS        +0.084    0.000    +0.089   ---       0      1.724 + 1.785    signoff_grade.rst
20    66e2be2   SIGNOFF PASS        +0.084    0.000    +0.089   ---       0      1.724 + 1.785    signoff_grade_release.rst
S1-4  (tree)    spare sites         ---       ---      ---      ---       ---    ---              spare_cells.rst
21    3c7fad4   SIGNOFF PARTIAL     +0.466    0.000    +0.080   ---       ---    1.755 + 1.785    spare_cells.rst
22    04e63d8   SIGNOFF PASS        +0.466    0.000    +0.080   ---       0      1.755 + 1.785    signoff_rev0_1.2.rst
23    04e63d8   SIGNOFF PARTIAL     +0.463    0.000    +0.069   ---       ---    1.762 + 1.785    spare_cells.rst
24    983ac8b   SIGNOFF FAIL        +0.463    0.000    +0.069   ---       0      1.762 + 1.785    spare_cells.rst
25    0efbb40   SIGNOFF PARTIAL     +0.375    0.000    +0.081   ---       0      1.762 + 1.785    spare_cells.rst
26    09bf1ae   SIGNOFF FAIL        +0.375    0.000    +0.081   ---       0      1.762 + 1.785    signoff_rev1_1.2.rst
27    49afe75   SIGNOFF PASS        +0.375    0.000    +0.081   ---       0      1.762 + 1.785    signoff_rev1_1.2.rst
28    1da4a97   SIGNOFF PARTIAL     +0.373    0.000    +0.080   ---       0      1.762 + 1.785    rev2_metal_eco.rst
29    c4bb279   SIGNOFF PASS        +0.373    0.000    +0.080   ---       0      1.762 + 1.785    signoff_rev2_1.2.rst
30    f6773c7   SIGNOFF FAIL        +0.735    0.000    +0.099   ---       0      1.764 + 1.785    rev3_power.rst
31    42eba5c   SIGNOFF PASS        +0.218    0.000    +0.093   ---       0      1.775 + 1.785    signoff_rev3_1.3.rst
32    cef4068   SIGNOFF PASS        +0.218    0.000    +0.093   ---       0      1.775 + 1.785    signoff_rev3_1.3.rst
33    28334d1   SIGNOFF PASS x5     +0.084    0.000    +0.080   ---       0      ---              this table's notes
34    08fffa9   SIGNOFF PARTIAL x5  ---       ---      ---      ---       ---    ---              release_1_4.rst
35    26c8685   SIGNOFF PASS        +0.075    0.000    +0.096   ---       0      1.709 + 1.785    release_1_4.rst
36    5294af7   SIGNOFF PASS        +0.611    0.000    +0.066   ---       0      1.758 + 1.785    release_1_4.rst
37    f855075   SIGNOFF PASS        +0.298    0.000    +0.104   ---       0      1.765 + 1.785    release_1_4.rst
38    7f31a73   SIGNOFF PASS        +0.487    0.000    +0.057   ---       0      1.765 + 1.785    release_1_4.rst
39    d03ce58   SIGNOFF FAIL        -0.076    -0.228   +0.057   ---       0      1.765 + 1.785    release_1_4.rst
40    80b5e79   SIGNOFF PARTIAL     +0.146    0.000    +0.057   ---       0      1.765 + 1.785    release_1_5.rst
41    aa151fd   SIGNOFF PASS        +0.146    0.000    +0.057   ---       0      1.765 + 1.785    release_1_5.rst
====  ========  ==================  ========  =======  =======  ========  =====  ===============  ===============================

Notes on the table:

* Run 1 is the synthesis estimate, which sizes every path to just meet the
  clock.
* Run 2 was made on the working tree before d332f08, with the RTL of that
  time. Its record gives the failing groups.
* Runs 3 and 4 give the same figures. Their three worst groups start at the
  ``scan_en`` port, which the layout constraints leave free so that shift
  paths get repair. It is held at 0 in the functional mode and its tree is
  built with the clock tree. The worst functional path is +0.142 ns, in the
  claim unit's cycle-15 rank compare.
* The overflow of run 3 is from a global-route trial that was not kept
  (74 tracks with the 64 um passage between macro columns).
* Run 5 stitches the eight chains and builds the scan_en tree on the
  placement of run 4's flow, with scan_en given the six clk_core cycles of
  a shift period in the layout constraints.
* Run 6 was made on the working tree just before commit d716d20, on run 5's
  stitched placement. Its timing is extracted after routing, at the slow
  corner for setup and the fast corner for hold; its overflow is over the
  adjusted global-route capacity, none over the real one. DRC is the
  router's count.
* Runs 7 and 8 are whole sign-off runs, with extracted timing over every
  mode and corner; their DRC is the kit's KLayout deck.
* Run 9 is the whole sign-off of the base from a fresh clone with an empty
  build folder: the flow to GDS with 4 threads, then sign-off with 10, in
  24 min 39 s of wall time. It gives the same layout as run 8, since the RTL
  and the flow are unchanged, and adds the claim latency run, the planted
  faults of the own checks and the two new locked goals.
* Run 10 is the base's whole sign-off with the release bars, from a fresh
  clone with an empty build folder, in 28 min 53 s with 10 threads while
  other runs shared the machine. It gives the same layout as runs 8 and 9.
* Runs T1 to T3b are the trial structures of revision 1 on the base's
  database, made on working trees and not committed; the row gives the
  worst of them (T1). None fitted the limit of 400 cells added or moved.
* Run 11 is the ECO stage of revision 1 (``make eco``) on the base's routed
  database, with the flow's own extraction. Run 12 is its whole sign-off,
  recorded in ``runs/signoff.csv`` (22 min 27 s, 10 threads), and run 13 the
  same with the release bars: ``SIGNOFF PASS tgs_eco: 30 passed; not
  applicable: lock, rebuilt, levels, faults``, its record check within 2% of
  run 12 (24 min 10 s, 10 threads).
* Runs 16 and 17 are the whole sign-offs of the base (``SIGNOFF PASS tgs: 30
  passed``, 41 min 9 s, 10 cores) and of revision 1 (``SIGNOFF PASS
  tgs_eco: 30 passed``, 38 min 29 s) at commit d474d16, from a clean clone
  with an empty build folder, whose layouts equal release 1.0's; their
  timing tables are the ones the views are compared with (``views.rst``).
  They are not recorded in ``runs/signoff.csv``, which keeps runs 9 and 12.
* Runs G1 to G9 are the 180 MHz grade's layouts on working trees; the row
  gives G9's ``--only slack`` sign-off figures. G9's layout is the one that
  runs 18 to 20 signed off whole.
* Runs 18 to 20 are whole sign-offs of the 180 MHz grade
  (``signoff/tgs_180.toml``), with extracted timing over every mode and
  corner and the kit's KLayout deck. Run 18 ran on this checkout's build of
  G9's layout (6 jobs, 45 min 2 s) and passed every check but ``record``,
  since ``runs/signoff.csv`` had no row for the level yet. Run 19 ran with
  ``--record`` in a clean clone of b8a822d with an empty build folder (flow
  to GDS 13 min 44 s with 4 threads, sign-off 41 min 31 s with 12 jobs):
  ``SIGNOFF PASS tgs_180: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record``, and its rows were committed in e26923e. Run 20
  ran with ``--release`` in a clean clone of 66e2be2 (flow to GDS 13 min 47
  s, sign-off 48 min 27 s with 12 jobs while a CI run used the same
  machine): ``SIGNOFF PASS tgs_180: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults``, its record check within the bars of run 19's
  rows. All three read the same DEF (sha256 5fee4d0b...), equal to G9's. Run
  20's record is ``signoff_grade_release.rst``.
* Runs S1 to S4 are the trials of the spare sites on the base's detailed
  placement (``spare_cells.rst``).
* Runs 21 and 23 are partial sign-offs with ``--record`` in a clean clone
  (``--only bench,size,placement,slack,power,constrained,exceptions,sdc``,
  for revision 1 also ``frozen,goals``), which renewed the recorded figures
  of revisions 0 and 1 of release 1.2 that the spare cells moved: cell area,
  slack, power and, for revision 1, the cells added or moved. Run 21 ran at
  3c7fad4, run 23 at 04e63d8, whose layout files are the same; the wire
  length was not renewed, since it comes from the routing check.
* Run 22 is the whole sign-off of revision 0 of release 1.2 with the release
  bars, in a clean clone of 04e63d8 with an empty build folder (flow to GDS
  about 14 minutes with 4 threads, sign-off 30 minutes with 12 jobs on a
  shared machine): ``SIGNOFF PASS tgs: 30 passed; not applicable: lock,
  frozen, rebuilt, levels``, its record check within the bars of run 21's
  rows and release 1.0's wire length.
* Run 24 is revision 1's whole sign-off with the release bars in a clean
  clone of 983ac8b. It failed the clock-pin slew (185 ps on 17 pins at the
  typical corner, limit 150 ps): the spare flops fill clock leaves near the
  claim unit, and the ECO stage hung new registers on leaves up to 454 um
  away. The stage now moves them into their leaf's box (``spare_cells.rst``).
* Run 25 is two partial runs with ``--record`` on the working checkout's
  build of 0efbb40, which equals a clean clone's: the figures of run 23's
  checks and ``clocks`` first, then ``routing`` alone for the wire length.
* Run 26 is revision 1's whole sign-off with the release bars in a clean
  clone of 09bf1ae. It failed only the record check, on a wire length of
  6.068 m against release 1.0's 5.949 m (2.0%, over the 2% bar by 0.2 mm),
  which the second part of run 25 renewed.
* Run 27 is the same in a clean clone pulled to 49afe75 (32 minutes, 10
  jobs): ``SIGNOFF PASS tgs_eco: 30 passed; not applicable: lock, rebuilt,
  levels, faults``.
* Run 28 is a partial run with ``--record`` of revision 2 on the working
  checkout's build of 1da4a97, equal to a clean clone's (DEF sha256
  bb3fecd4...), which wrote revision 2's first rows.
* Run 29 is revision 2's whole sign-off with the release bars in a clean
  clone of c4bb279 (34 minutes, 12 jobs): ``SIGNOFF PASS tgs_rev2: 30 passed; not applicable: lock,
  rebuilt, levels, faults``.
* Run 30 is revision 3's whole sign-off with ``--record`` in a clean clone
  of f6773c7 with an empty build folder (32 minutes, 12 jobs). It failed
  the RTL check and the mutant check (24 of 30 and 12 of 20 caught, none
  proved equivalent), since four arrays loaded behind a clock gate for each
  word read as memories that neither could map, and the frozen check, whose
  reference, revision 0's routed DEF, the make target did not build. Power
  was 89.527 mW.
* Run 31 is the same in that clone pulled to 42eba5c, with the arrays
  packed (layout files of 392b2c1), the base built and the floorplan check
  taking delay cells on the scan enable tree: ``SIGNOFF PASS tgs_rev3: 29
  passed; not applicable: lock, rebuilt, levels, faults, record``, 89.744 mW.
  It wrote revision 3's rows of ``runs/signoff.csv``.
* Run 32 is revision 3's whole sign-off with the release bars in the same
  clone pulled to cef4068, whose layout files are unchanged (36 minutes, 12
  jobs): ``SIGNOFF PASS tgs_rev3: 30 passed; not applicable: lock, rebuilt,
  levels, faults``, its record check within the bars of run 31's rows.
* Run 33 is ``make -j4 signoff`` in a clean clone of 28334d1 beside the
  lock, with an empty environment, on 15 cores with nothing else running
  (19:50 to 22:20, 150 minutes): the five layouts built and held to
  their digests in 11 minutes, then the whole sign-offs one at a time with
  12 jobs, each 27 or 28 minutes: ``SIGNOFF PASS tgs: 31 passed``,
  ``tgs_eco: 31``, ``tgs_rev2: 31``, ``tgs_rev3: 31``, ``tgs_180: 30``,
  and every view comparison passing. Its power and slack figures equal those of the recorded runs
  (revision 3: 89.744 mW, setup +0.218 ns, hold +0.093 ns); the row gives
  the worst setup and hold over the five. Two earlier tries stopped under
  make -j: revision 1's patch did not wait for the base's final netlist
  (fixed in 04fb9fa), and the base's clock tree started from the placement
  without spares and chains, which the spare report caught (fixed in
  28334d1).
* Runs 34 are partial runs with ``--record`` (``--only
  bench,size,placement,slack,power,constrained,exceptions,sdc,goals,routing``,
  for revisions 1 and 2 also ``frozen``) of each level of release 1.4 on the
  working checkout's build of the layout files of 08fffa9 (the grade's of
  33e34be, which are the same), which wrote the rows of
  ``runs/signoff.csv``. Earlier partial runs of this kind on layouts that
  were later replaced are described in ``release_1_4.rst``; one of them, on
  revision 2, wrote a setup slack of -6.966 ns that run 34 replaced.
* Runs 35 to 39 are the whole sign-offs of release 1.4 with ``--release``,
  one at a time with 10 or 12 jobs, on the working checkout's build, each
  at the commit named: ``SIGNOFF PASS tgs_180: 30 passed``, ``SIGNOFF PASS
  tgs: 31 passed``, ``SIGNOFF PASS tgs_rev3: 31 passed``, ``SIGNOFF PASS tgs_eco: 31 passed`` and ``SIGNOFF FAIL tgs_rev2: 30 passed; failed: slack``. Run 39's revision 2 came from a spare mapping that the committed files do not give again: CI's clean build of d03ce58 maps the patch onto 61 spares and misses setup by 5.526 ns, and that build's digest and miss are the ones recorded.
  A first try of run 36 was stopped by the machine's memory with four
  partial runs beside it, and a first try of run 37 stopped at its frozen
  check on a layout that a picture command had rebuilt with the base's
  settings; that layout was built again and equals its digest.
* Run 40 is the partial run with ``--record`` of release 1.5's revision 2,
  mapped again onto its spares by the reproducible mapping of 80b5e79, on
  the working checkout's build; it wrote revision 2's rows of
  ``runs/signoff.csv``. Run 41 is that layout's whole sign-off with
  ``--release`` and 12 jobs: ``SIGNOFF PASS tgs_rev2: 31 passed``. The
  other four layouts of release 1.5 are release 1.4's (runs 35 to 38).
