.. ============================================================================
.. rtl_timing.rst: long paths fixed in the RTL after the first placement
.. ============================================================================

=====================================
Run Record: RTL Timing Fixes
=====================================

1. Failing paths
================

The first placement of the full design (run 2 of the run table) missed
clk_core by 1.006 ns with 79 failing endpoints. The worst groups are listed
in the table below, as the placed-timing report gave them.

===============================================================  ==========
Group (endpoint from startpoint)                                 Slack (ns)
===============================================================  ==========
``u_bin.word_cell`` to the bank macros' ``A_ADDR``               -1.006
``g_lane.s5_sum`` to ``g_lane.s6_pass`` and ``s6_d2``            -0.84
``u_claim.decision_valid`` to ``decision_record_number``         -0.71
``u_claim.decision_valid`` to ``entry_state``                    -0.62
``u_fetch.g_field.held`` to ``g_lane.s1_e0``                     -0.23
``u_tags.g_capture.capture`` to ``u_rank.rank_track``            -0.06
===============================================================  ==========

2. Causes and fixes
===================

The binning write address went from the control region, under the notch,
through the read and write address mux straight into macros up to 2.5 mm away
(an ``a22oi_1`` drove 0.15 pF in 1.5 ns). Each bank tile now registers the
whole write port, so the long wire ends at a register and only the local mux
drives the macro pins. A geometry write lands one clock later, and the end of
LOAD waits for it.

Stage 6 of the gate lane held the final add, the saturation select and the
gate compare, about 20 levels. The squares moved into stage 4, which held only
the clamp, the one full add into stage 5, and stage 6 keeps saturation and a
16-bit compare. The lane still ends at cycle 10.

The claim compare chained the forward select, a 32-bit holder mux, the rank
compare and sixteen queue-entry compares in cycle 16. The three claims it can
forward from are already in the pipeline a cycle earlier, so their track
match, rank order and queue-entry match are registered in cycle 15. The claim
is still written at cycle 17.

The detection fields fanned out from one register to all twelve lanes, so the
fetch now holds one copy for each tile. Tag data is captured with the lane
results, and ranking registers the tracks in its first stage.

3. Result
=========

The same flow on the fixed RTL (run 3, commit 687c578) gave the figures
below.

==========================  ============  ============
clk_core, placed            Run 2         Run 3
==========================  ============  ============
WNS (ns)                    -1.006        -0.213
TNS (ns)                    -35.7         -1.054
Failing endpoints           79            5
Worst functional path (ns)  -1.006        +0.142
==========================  ============  ============

The five failing endpoints of run 3 start at ``scan_en``, which the layout
constraints leave free so that shift paths are repaired. Its buffer tree is
built with the clock tree. In functional mode it is a constant, and in shift
mode the clock is 40 ns. Hold was not repaired in either run.
