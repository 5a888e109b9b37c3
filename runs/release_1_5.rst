.. ============================================================================
.. release_1_5.rst: revision 2's spare mapping made reproducible and met
.. ============================================================================

==============================================
Release 1.5: Revision 2 Mapped Again on Spares
==============================================

1. What release 1.4 left open
=============================

Release 1.4's revision 2 was not signed off: its spare mapping
(``scripts/spare_map.py``) gave 16 gates on 23 spares in one build (run 39,
setup -0.076 ns) and 49 gates on 61 spares in another (CI at d03ce58,
setup -5.526 ns), from the same committed files (``release_1_4.rst``,
sections 6 and 9). Release 1.5 finds the cause, makes the mapping give one
result, shortens its late paths and signs revision 2 off. Revisions 0, 1
and 3 and the speed grade are release 1.4's layouts, whose DEF and GDS
digests are unchanged, and their sign-offs are runs 35 to 38.

2. Cause
========

The mapping works in rounds. Each round mends routed nets by random-pattern
signatures, and the checker proves the result against the synthesis of
revision 2 register by register. Where the proof finds inputs different,
the next round added the checker's counterexamples to the patterns. Those
counterexamples depend on the checker's threads. Four runs of the release
1.4 script on the inputs of one build (the same synthesis, routed revision
1, DEF, arrivals and chains, all equal by MD5) gave 16, 49, 49 and 49 gates;
the counterexample files of the first round differed between two runs at 4
threads and were equal between two at 2 threads. All four patches passed
the proof; they differ in the mend chosen in the second round. A mend that
the next proof refutes again made the release 1.4 script copy the 16
output-FIFO inputs' cones whole (49 gates) instead of trying another.

3. Mend
=======

Three changes, in ``scripts/spare_map.py`` and the mapping's synthesis
script (commits f978d2d and 80b5e79):

* Patterns from the script's own proof. For each input that the checker
  finds different, the script solves the difference on its own view of the
  patched netlist with a SAT solver (the ``python-sat`` package, which the
  script already used) and takes up to four patterns, each unlike the ones
  before on the input's cone leaves. An input is copied whole only after it
  fails in three rounds (two before), in up to six rounds. The checker only
  decides pass or fail. With one pattern an input and copying after two
  rounds, runs at 1, 2 and 4 checker threads all gave 49 gates; with four
  patterns and three rounds they all wrote the same edits (MD5 of
  ``edits.tcl``), 16 gates, in four rounds.
* Mends that take an inverter's place. The mend of net ``_063874_``, whose
  one load is the inverter ``rebuffer10854``, added an o21ai and an inverter
  in front of it. Where a mended net's one load is a routed inverter, the
  mend cell now computes the complement from the inverter's input and drives
  the inverter's loads; the inverter stays in place with its output on an
  open net. The mended path loses two stages.
* Mapping by delay. The patch logic was mapped onto the spare types for
  area, which put the late select ``_063547_`` (arrival 5.205 ns in
  revision 1) four gates deep, through spare groups 24, 23 and 16, which lie
  up to 560 um apart. The mapping now reads each input's arrival from
  revision 1's timing as an input delay and builds for delay: the select
  enters two gates before the output.

The worst path through the new logic in the stage's own timing (slow
corner, extracted) after each change is listed in the table below.

======================================  =========  =================================
Mapping                                 Setup      Worst path
======================================  =========  =================================
Release 1.4, 16 gates (run 39 build)    +0.178 ns  ``u_det_in.entry_data[1][36]``
                                                   to ``u_out.g_entry[6].held[0]``
Own patterns, one an input (49 gates)   -2.430 ns  ``u_det_in.entry_data[1][36]``
                                                   to ``u_out.g_entry[11].held[0]``
Own patterns, four an input (16 gates)  +0.178 ns  as in the first row
With the inverter's place taken         +0.227 ns  ``u_det_in.entry_data[1][40]``
                                                   to ``u_out.g_entry[6].held[0]``
With mapping by delay (taken)           +0.395 ns  ``u_det_in.entry_data[1][36]``
                                                   to ``u_out.g_entry[6].held[0]``
======================================  =========  =================================

Sign-off's timing of the first row's layout was 0.25 ns below the stage's
(run 39: -0.076 ns); of the taken layout, +0.146 ns (run 40).

4. Revision 2 as built
======================

The patch and the stage's checks on the taken layout are listed in the
table below.

=================================  ===============================================
Item                               Result
=================================  ===============================================
Patch                              2 mends, 16 gates, mapped onto 22 spare gates
                                   and 2 spare flops (10 groups, x 1.39 to 2.64
                                   mm, y 0.29 to 0.62 mm); 2 routed cells left
                                   without a load (``rebuffer10854``,
                                   ``load_slew28721``)
Spares left                        inv 250, buf 254, nand2 244, nor2 248, a21oi
                                   127, o21ai 126, mux2 126, xor2 127, diode
                                   254, flop 252
Cells                              601,657 as in revision 1: none added, moved
                                   or removed
Nets rerouted                      82 (stage), 84 (sign-off's count)
Masks changed                      Metal1 to Metal5, Via1 to Via4
                                   (``make rev2-mask-diff``: PASS)
Equivalence                        synthesis against RTL, routed against
                                   synthesis register by register: both
                                   EQUIVALENT (``make rev2-equiv``)
Scan                               ``spare_g112_flop0`` (LIMIT) at position 299
                                   of chain 3 (1,634), ``spare_g126_flop1`` (the
                                   frame's OFF) at position 97 of chain 5
                                   (1,691); shift simulation PASS, and FAIL on
                                   the broken copy
Floorplan and spare checks         PASS (``make rev2-check-floorplan``,
                                   ``make rev2-spare-report``)
Early check                        PASS on the routed DEF (``make rev2-early``)
=================================  ===============================================

5. Sign-off
===========

Run 40 is the partial run with ``--record`` (``--only size, bench,
placement, frozen, slack, power, routing, constrained, exceptions, sdc,
goals``), which wrote revision 2's rows of ``runs/signoff.csv``: setup
+0.146 ns, hold +0.057 ns, 118.9 mW, 84 nets rerouted. Run 41 is the whole
sign-off with ``--release`` on the working checkout's build of aa151fd,
whose DEF and GDS equal the rev2-1.5 digests.

It passed in 24 minutes with 12 jobs; the excerpt below is its verdict and
the checks that release 1.4's revision 2 missed or left open.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 319 s
   PASS  frozen       8 of 8 items passed, 402 s
   PASS  routing      6 of 6 items passed, 694 s
   PASS  lvs          12 of 12 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tgs_rev2: 31 passed; not applicable: rebuilt, levels, faults

Its figures are listed in the table below.

=========================================  ==========================================
Figure                                     Run 41
=========================================  ==========================================
Setup, every mode and corner               +0.146 ns
Hold                                       +0.057 ns
Power at the workload, typical             118.9 mW
Static IR drop, worst rail                 0.39% (4.7 mV)
Clock insertion, slew, port skew (slow)    2.627 ns, 93 ps, 0.253 ns (revision 1's
                                           tree)
Coverage, lines and branches               100% / 100%
Mutants caught, all / control              27 of 30 / 17 of 20
Nets rerouted                              84
=========================================  ==========================================

6. CI
=====

CI ran ``.ci/run`` in clean clones with an empty environment on 15 cores,
with nothing else running. At 73f539d it took 2,189 s (36 min 29 s): 78
steps passed and none failed, revision 2's digest and layout check among
them. The test command, the base's extra bench case, revision 2's layout
checks and the views of revisions 0 to 2 then moved beside the layouts, in
the groups that build them (26db5f3): 1,622 s (27 min 2 s), 79 steps
passed, none failed, within the 30-minute aim.

7. Not checked
==============

Run 41 ran on the working checkout's build, not in a clean clone; CI
rebuilds revision 2 from a clean checkout and holds it to its digest. The
mapping's determinism was seen at 1, 2 and 4 checker threads on one
machine. Revision 2's spares lie up to 1,425 um from the patch's anchor, and
the stage has no timing repair on spare buffers; none was needed.
