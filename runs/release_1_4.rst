.. ============================================================================
.. release_1_4.rst: packets behind a frame end, scan enable timing, relayout
.. ============================================================================

================================================
Release 1.4: Frame End Mend and the Five Layouts
================================================

1. A packet right behind a frame end
====================================

A detection or a frame end that transferred in the clock right after a frame
end acted in the frame that was ending. The detection input took DETECT from
the phase register, which leaves DETECT one clock after the frame end pops,
the clock in which the registered ``frame_end`` pulse is high. In that clock
a detection at the head of the input buffer issued into the ending frame,
and a second frame end popped and its pulse arrived in DRAIN, where the
frame control ignores it. The head's wait, the issue, the pop and the pulse
now take DETECT as the phase qualified by ``frame_end`` (commit 7307fab).
Every revision and the speed grade carry the base's detection input.

The bench case ``frame_end_gaps`` (``tb/gen_bench_cases.py``) sends the next
frame's detections, and the frame end of a frame without detections, 0, 1
and 2 clocks behind a frame end, with expectations from the reference model.
Its results before and after the mend are listed in the table below.

=========================  ==========================================  ================
Bench                      Before the mend                             After the mend
=========================  ==========================================  ================
Base (``bench-extra``)     FAIL: the gap-0 detection reported in the   PASS
                           ending frame (count 7 for 6), the next
                           frame numbered from its second detection,
                           the gap-0 frame end lost and the run
                           stopped by the watchdog
Speed grade (5.555 ns)     FAIL, the same records                      PASS
Revisions 1, 2 and 3       FAIL, the same records                      PASS
=========================  ==========================================  ================

Gaps of 1 and 2 clocks passed before the mend. The base's and the grade's
sign-off benches hold the twelve runs that sign-off takes, and their bench
plays one case a run, so ``make bench-extra`` plays the case beside them in
CI and in ``make signoff``. The revisions' benches play it in the run that
holds ``registers`` and ``claim_latency``. On the base, ``make test`` gave
lines and branches 100%, mutants 27 of 30 and 17 of 20 with the mend, and a
scratch run with the case added drew the same survivors (14, 16, 28, 91, 101
and 104), so the case catches no drawn mutant that the others miss.

2. Scan enable at sign-off
==========================

The shift mode held ``scan_en`` at 1 by case analysis and the functional
mode at 0, so no mode timed it. The shift mode now leaves it free. Launched
against both clocks, half of its paths are crossings, which the crossing
bound of one clk_core period would hold to less than the tester's 10 ns.
They were first cut by a false path and then bounded through the port,
which sign-off's crossing and exception checks refused (a false path
overrides a crossing bound, and an exception through a port matched no
path). Every path from the port is now held by ``set_max_delay 40.0``, the
shift period, which counts its 10 ns input delay, and its hold stays timed
against each flop's own clock. Sign-off's early check then timed 65,475
endpoints against 53,034 before, with 37,747 excepted against 424, and
noted that ``scan_en`` is held by its maximum delay and not by a port
budget.

In the layout, ``scan_en`` had a multicycle of six clk_core cycles into its
own clock, but its paths into the other clock stayed crossings of one
period. In the frozen footprint its tree reached the 12,441 enable pins
through 16 buffer levels and those paths missed by 0.641 ns after global
routing, so detailed routing was refused. The layout constraints now give
every path from the port six clk_core periods, as the speed grade's did.

3. Footprint
============

The floorplan script derived the outline from the synthesized cell area.
With the mend, synthesis gave 84,768 cells instead of 84,535, the bank
channel grew by one row, the die by four rows (2.279 mm high instead of
2.264 mm, 7.179 mm2 of bounding rectangle against a goal of at most
7.132 mm2), and every pin moved. The footprint that the script wrote from
release 1.3's netlist is committed in ``flow/footprint`` and every layout
copies it.

4. Spare groups
===============

The spare sites were chosen to cover the placed cells. Repair places
buffers after that stage, also where no cell stood, and on the new layouts
a buffer of revision 0 (``load_slew22177``, west of the notch) and one of
revision 3 (``rebuffer21494``, at the west edge) lay 290 and 280 um from the
nearest group against the plan's 200 um. Points along every row now count
as cells when groups are added: revision 0 has 127 groups (2,032 spares,
1.92%) instead of 113, the farthest cell 183.5 um from a group, and
revision 3 120 groups (1.82%, 185.5 um).

5. Revision 1
=============

Revision 1 is built again on revision 0's new routed database. The cells
that sign-off's frozen check counts as added are listed in the table below
for each attempt, against the requirement's limit of 400.

=====================================================================  =========
Attempt                                                                Added
=====================================================================  =========
Middle-of-neighbours placement (revision 0 in a derived footprint)     451
Repair without rebuilding logic                                        473 (*)
Repair with sizing and buffering only                                  473 (*)
Incremental global placement of the new logic                          423
The same, timing-driven                                                465 (*)
The same with the new registers held in their clock leaf's box         415
Design repair after setup repair                                       418
Frozen footprint: two inputs' cones copied whole                       537
Frozen footprint: those inputs built anew                              379
Spare groups over every row                                            396
New registers off leaves that feed an SRAM clock (taken)               381
New registers also off leaves with a clock gate                        422
=====================================================================  =========

(*) The stage's own count, which also counts buffers that repair removed
again.

On the frozen footprint the netlist patch's own check found two inputs of
the output FIFO (``u_out.g_entry[7].held[6]`` and ``[7]``) still wrong after
the edits and stopped. The rounds now build such an input anew, without
mending routed gates in place, before copying its cone whole. With the
spare groups over every row, the new register
``u_claim.entry_was_holding[13]`` joined a leaf that also feeds an SRAM's
clock, 1.0 ns earlier than the next register of its scan chain, and that
link missed hold by 0.193 ns. Such leaves are now left out. The taken
layout has setup +0.794 ns and hold +0.044 ns in the flow's final timing.

6. Revision 2
=============

Revision 2's spare mapping follows revision 1's structure. On the revision 1
of 379 added cells it needed 49 gates on 67 spares, and a partial sign-off
gave setup -6.966 ns at the slow corner. In the working checkout, on the
revision 1 of section 5, it gave 16 gates on 23 spares and run 39 measured
setup -0.076 ns on four endpoints. CI's clean build of d03ce58 then mapped
the patch onto 61 spares (49 gates), and three more runs of the mapping on
that build's inputs, with other hash seeds and thread counts, gave the same
edits on the same revision 1 layout and arrivals. CI's layout check of that
build measured setup -5.526 ns at the slow corner and -0.395 ns at the
typical one on up to 31 endpoints (``u_det_in.read_pointer`` to
``u_out.g_entry[5].held[0]``). The working checkout's mapping was not traced
to an input. The digest row rev2-1.4 and the pending list hold the clean
build. A metal-only change adds no cell, and the stage has no timing repair
on spare buffers.

7. Sign-off
===========

Partial runs with ``--record`` (run 34) wrote each level's figures, and the
whole sign-offs with ``--release`` then ran one at a time on the working
checkout's build, whose DEF and GDS equal the digests in
``signoff/released_layouts.txt``. Their results are listed in the table
below.

==============  =====  ==============================  =========  ========  =========
Layout          Run    Verdict                         Setup      Hold      Power
==============  =====  ==============================  =========  ========  =========
Revision 0      36     SIGNOFF PASS, 31 passed         +0.611 ns  +0.066    118.5 mW
Revision 1      38     SIGNOFF PASS, 31 passed         +0.487 ns  +0.057    118.9 mW
Revision 2      39     SIGNOFF FAIL, 30 passed         -0.076 ns  +0.057    118.9 mW
Revision 2 (*)  CI     layout check FAIL, pending      -5.526 ns  +0.049    ---
Revision 3      37     SIGNOFF PASS, 31 passed         +0.298 ns  +0.104    90.5 mW
Speed grade     35     SIGNOFF PASS, 30 passed         +0.075 ns  +0.096    139.1 mW
==============  =====  ==============================  =========  ========  =========

(*) CI's clean build of d03ce58, whose layout checks leave out power,
routing and the decks. Run 39's layout is not built again from the
committed files.

Each shift mode timed ``scan_en`` into every flop and clock gate at the
slow, typical and fast corners, with 65,475 timed endpoints in revision 0
against 53,034 in release 1.2. The excerpt below is run 36's verdict.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tgs: 31 passed; not applicable: frozen, rebuilt, levels

8. Views
========

``make views`` wrote the views of all five layouts. Each abstract passed its
read-back check, each model its comparison with the routed block, and the
models of revisions 0, 1 and 3 and of the grade their comparison with the
port timing of runs 36, 38, 37 and 35 (optimism of the slow models -0.249
to +0.017 ns against the 0.150 ns bound). Revision 2's views were written
from run 39's build.

9. CI
=====

CI ran in clean clones with an empty environment. At d03ce58 it took
2,310 s (38 min 30 s): 76 steps passed and 2 failed, revision 2's digest
and its layout check, whose clean build mapped the patch onto 61 spares
(49 gates) where the working checkout had 23 (16 gates). At 34f5e16, with
that clean build's digest and the pending row widened, it took 2,325 s
(38 min 45 s): 77 steps passed and 1 failed, since the same mapping gave
the working checkout's 16 gates again, so revision 2's digest step failed
and its layout check passed as open. The mapping is therefore not
reproducible from the committed files; its cause was not found. The time
is above the 30-minute aim; the new bench, coverage and mutant steps of
the revisions run beside the layouts.

10. Not checked
===============

The five whole sign-offs ran on the working checkout's build and not in a
clean clone, and ``make -j4 signoff`` was not run for release 1.4.
Revision 2's model comparison was made against run 39, which failed on
setup.
