.. ============================================================================
.. eco_bench.rst: testbench of the functional revision
.. ============================================================================

=====================================
Run Record: Testbench of Revision 1
=====================================

1. Bench
========

Revision 1 is tested by the base testbench with ``eco/tb.patch`` applied in
the patched copy that ``make eco-src`` builds. The patch adds three things.
A run can play several cases in order (``+test=claims,retry_limit``), each
starting from both resets and checked before the next one starts. A run with
``+revision=1`` reads the revision's own expectations from ``tests/cases/eco``,
and a run without it reads the base cases whose expectations the revision
keeps. The bench follows GATE writes and register reads on the detection
stream, so that it can judge every DISPLACED reply against the bound of the
TGS Interface Specification, section 11.4, and it checks that replies come
in the order of their reads.

A frame that the reference model does not expect record for record is held
to the checks of section 11.4: every detection leaves exactly once, a track
has at most one association, associations leave in track order, each is a
kept candidate with its distance, every candidate given up is held by a
detection that ranks before it, and DISPLACED is at most the unassociated
detections that kept a second or third candidate with ``2 * d2 > gate``. The
first five were in the base bench. The DISPLACED bound is new and is judged
on every frame with a DISPLACED read, exact frames included. The last
property of section 11.4 is inside the block and is left to an assertion on
the claim unit.

The bench does not see the entry to DETECT, so it judges the bound at the
lowest gate that the frame can have been given (the gate in force at the
later of the previous frame end and the last word of the frame's load, or
any value written after both and before the frame's first packet). Compared
offline with the model's gate, this gate was never higher in the 211 frames
of the 19 cases, and lower in 13, where the bound is looser than it could
be.

2. Runs
=======

The revision's design description lists the twelve runs below, the most
that sign-off allows. Runs 3, 7, 8, 9 and 12 read base cases, whose
expectations the generators find unchanged in revision 1.

====  ============================================  =========  ===============================================
Run   Cases                                         Cases of   Covers
====  ============================================  =========  ===============================================
1     workload                                      rev. 1     Sustained workload, detection interval, power
2     backpressure, seed 2                          rev. 1     Output backpressure over three frames
3     registers, claim_latency, seed 5              base       Registers, claim latency, test mode
4     edges, seed 2                                 rev. 1     Grid edges, overflow, rank order of all pairs
5     claims, retry_limit, spacing                  rev. 1     Review cases, retry limit, spacing rule
6     queue, displaced_count, limit_entries         rev. 1     Retry queue, dense cluster, saturation, flags
7     load_reset, seed 3                            base       Resets in mid-load and in a word's crossing
8     resets1, seed 1, random start                 base       Each reset alone in mid-traffic
9     resets2, seed 2, random start                 base       As run 8 with another seed
10    random1, seed 4                               rev. 1     Random traffic, gates and backpressure
11    displaced_phases, limit_dense, limit_release  rev. 1     DISPLACED in each phase and reset, dense
                                                               traffic, release at a displacement
12    reset_race, seed 6                            base       Load FIFO reset at each pointer value
====  ============================================  =========  ===============================================

The bench check takes 25 s in sign-off, build included, against 21 s for
the base bench. The runs themselves took 3.04 s in the ``eco-bench`` run and
1.84 s in the base bench run of section 5. Timed one after the other on one
machine, the revision's runs took 4.3 s and the base's 3.5 s.

3. Changed base expectations
============================

The model generator writes a base case into ``tests/cases/eco`` when its
stimulus gives other expectations in revision 1. The changes are listed in
the table below by frame (epoch.frame).

============  ================  ==========================  ==========================  ===============================================
Case          Frames            Base                        Revision 1                  Cause
============  ================  ==========================  ==========================  ===============================================
claims        1.1               Det. 0 holds track 2        Det. 0 unassociated         Displaced from track 1, next d2 9.0 is above
                                (d2 9.0)                                                half the gate of 12.0
claims        1.2, 1.3          Det. 1 holds track 43       Det. 1 unassociated         Displaced by detection 4, next d2 10.0 is above
                                (d2 10.0)                                               6.0
edges         1.11 to 1.42,     Exact                       Checked by invariants       Three detections at one place keep 0, 4.0 and
              1.44                                                                      9.0 under 14.0, the example of section 11.3
workload      1.0               Exact with RELEASES 0       Checked by invariants       The limit can act, so RELEASES 0 does not make
                                                                                        the frame exact (section 11.4)
backpressure  1.1               Exact with RELEASES 0       Checked by invariants       As workload
queue         1.0, 1.2          Exact with RELEASES 0       Checked by invariants       As workload; frame 1.1 keeps its expectation
random1       none              Invariants                  Invariants                  Only the model's arrival-order result of frame
                                                                                        1.1 differs, and it is not compared
============  ================  ==========================  ==========================  ===============================================

The cases registers, load_reset, resets1 and resets2 of the model generator
and claim_latency and reset_race of ``tb/gen_bench_cases.py`` keep their
expectations, so their runs read the base files. In the dense cluster of the
queue case the detection interval is 1.305 clocks in revision 1 against
1.322 in the base.

4. Directed cases
=================

The cases retry_limit, displaced_count and spacing come from the model
generator. The four cases displaced_phases, limit_dense, limit_release and
limit_entries were added to ``tb/gen_bench_cases.py`` under its revision
switch, and the base files it writes stay byte for byte as before. The
table below gives the case that covers each point.

=====================================  ============================================================
Point                                  Case and frames
=====================================  ============================================================
Next d2 below, at and above half       retry_limit 1.0 to 1.4: next d2 9.0 under gates 4610, 4608,
the gate                               4609, 4607 and 4606
Odd gate                               retry_limit 1.2 (4609 retries) and 1.3 (4607 leaves)
Gate write for the next frame          retry_limit 1.6 to 1.8, written in DETECT and after a frame
                                       end; limit_dense 1.3 to 1.4
Saturation at 255                      displaced_count (270 leaves); displaced_phases 1.0 and 1.1
DISPLACED read in each phase           displaced_phases: presented in CLEAR after power-up and
                                       after a load reset in LOAD (held, then 255), in LOAD,
                                       DETECT, DRAIN and READOUT (255)
rst_core_n alone                       displaced_phases: 255 to 0, and 3 to 0 from DETECT;
                                       retry_limit
rst_trk_n alone                        displaced_phases: 255 stands in LOAD and in DETECT, 3 stands
Both resets                            displaced_phases: 3 to 0
Spacing rule                           spacing: a register packet inside (order differs, DISPLACED 1),
                                       the rule's spacing, packets outside, a GATE race
Dense traffic, DISPLACED bound         limit_dense (6 frames, bound 0 to 14, reads up to 4); spacing
                                       1.0; limit_release 1.1 and 1.2
Release at a displacement              limit_release: the claimant 3 and 2 clocks behind the winner
                                       gives DISPLACED 0 and RELEASES 1; 5 clocks, spaced, gives 1 and 0
Limit flags of every entry             limit_entries: 16 holders with two candidates, and with three,
                                       failing the limit in alternate entries, then in the others
=====================================  ============================================================

A read presented in CLEAR waits until CLEAR ends, because ``det_ready`` is 0
there, so its reply comes in LOAD. The case checks that the read is still
pending 50 clocks after the load reset is released. The phases of the other
reads are shown by the STATUS replies before and after them, which the run
prints and does not judge::

    NOTE DISPLACED read between STATUS replies: CLEAR 0 LOAD 2 DETECT 1 DRAIN 1 READOUT 1

The counts of limit_release in the timed frames come from the cycles of the
claim unit specification, sections 3.4 and 5, not from the model, which
takes detections one at a time.

5. Results
==========

The checks were run on the RTL patch with SHA-256 ``3e821787...0c404``. The
patch changed twice during this work, and every figure below is from this
version. The commands and their results are listed in the table below.

=====================================================================  ==========================================
Command                                                                Result
=====================================================================  ==========================================
``make eco-bench``                                                     bench 16 of 16, 12 runs pass
``make eco-test``                                                      Lines 100% (1098), branches 100% (370);
                                                                       mutants 27 of 30 all, 16 of 20 control
``signoff run signoff/tgs.toml --only lock,design,bench``              Base bench 16 of 16, 12 runs pass
(``--out build/signoff/ecobench-base``)
=====================================================================  ==========================================

The first ``eco-test`` with limit_entries missing gave 15 of 20 in control
logic. Mutant 97 (the flag load of entry 8 stuck off at reservation, so the
entry kept a stale limit flag) survived, because no case used entry 8 with
both outcomes of the limit. limit_entries catches it, and the draw then gave
16 of 20.

The survivors are listed in the table below. All are in base logic. The six
that the base draw also had keep the reasons given in the run record of the
mutant checks.

======  ===========================================================  ==================================================
Number  Change                                                       Reason
======  ===========================================================  ==================================================
14      Bank macro enable stuck at 1                                 Extra reads are never captured; only power changes
16      Claim table writes not blocked in test mode                  No result is specified with test_mode at 1
28      ``write_gray_seen[3]`` ignored as the acknowledge drops      Needs a reset shorter than the specified minimum
91      Claim FIFO read pointer never reset                          CLEAR resets it before any use
101     ``phase == PHASE_CLEAR`` stuck at 1 in ``start_clear``       Redundant: ``clear_pending`` is set only with the
                                                                     entry to CLEAR and CLEAR is left only with it at 0
102     Tag SRAM read enable held on                                 Changes only reads whose data is not captured
106     ``word_valid[1]`` stuck at 1 in the overflow push            A redundant term
======  ===========================================================  ==================================================

6. Faults planted in the revision
=================================

Sign-off's draw put two of its 50 mutants in the revision's logic. To see
that the bench tells the revision's rules apart, twelve faults were planted
one at a time in a scratch copy of the patched RTL and run through the
twelve runs. Each was caught, as the table below gives.

==========================================================  ================
Fault                                                       Runs failed
==========================================================  ================
Limit at ``2 * d2 >= gate``                                 5, 6
Limit rounds an odd gate up                                 5, 11
DISPLACED never counts                                      5, 6, 11
DISPLACED wraps past 255                                    6, 11
DISPLACED not cleared at the entry to DETECT                5, 6, 11
DISPLACED cleared in CLEAR                                  11
A holder released at its displacement is counted too        11
The entry of a holder that leaves is kept                   1, 2, 5, 6, 10, 11
The next flag not advanced at a retry                       5, 6
Flags of entry 8 not loaded at reservation (mutant 97)      6, 11
Last flag of entry 5 inverted                               6
A losing claimant leaves at the limit too                   1, 2, 4, 5, 6, 9, 10, 11
==========================================================  ================

The DISPLACED bound was seen to fail on a counter that adds two for each
leave after the first: limit_dense frame 1.2 read 8 against a bound of 6,
and spacing frame 1.0 read 2 against 1, both in frames that the model does
not expect exactly.

7. Not run and weaknesses
=========================

* The bound is judged at the lowest gate a frame can have (section 1).
* The phase of a DISPLACED read is shown, not checked, and a read in CLEAR is
  answered only after CLEAR.
* The timed frames of limit_release rest on the claim unit's cycle counts.
  A block that meets the interface specification with other internal timing
  would fail them.
* The spacing case passes on the base RTL as well. The retry_limit,
  displaced_count, claims and new cases fail there (runs 5, 6 and 11).
* The probed build of the bench (SRAM probes and synchronizer variation) and
  gate-level simulation were not run on the revision. As in the base, the
  design description's bench holds only the testbench, which sees the ports
  alone.

Final patch
===========

The RTL patch changed after the figures above were taken. On the patch of
commit 32268ab, ``make eco-bench`` passed all twelve runs, and ``make
eco-test`` gave 100% of lines and branches and mutants 27 of 30 (all) and
16 of 20 (control), with the survivors 14, 16, 28, 91, 100, 101 and 104, all
in base logic. The whole sign-off of the revision (run 12) gave the same
figures.
