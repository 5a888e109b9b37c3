.. ============================================================================
.. rev2_bench.rst: testbench of revision 2
.. ============================================================================

=====================================
Run Record: Testbench of Revision 2
=====================================

1. Bench
========

Revision 2 is tested by the testbench of revision 1 with ``rev2/tb.patch``
applied after it, in the patched copy that ``make rev2-src`` builds. The
checks were written from the TGS Interface Specification (sections 7.5, 9,
11 and 12), the TGS Claim Unit specification and the reference model, not
from the RTL change.

A run with ``+revision=2`` looks for each case first among revision 2's
cases, then among revision 1's and then among the base cases. Revision 2's
cases are not committed. ``make rev2-cases`` has the patched generator write
them into ``tests/cases/rev2`` of the copy, from the reference model of the
checkout, and ``rev2-bench`` and ``rev2-test`` depend on it. The generator
also replays every case of the earlier revisions under revision 2 and writes
one only where its expectations differ from revision 1's. Of the 19 earlier
cases only registers differs. It writes 0xFFFFFFFF to address 0x07, which
revisions 0 and 1 leave unused, so in revision 2 LIMIT reads 1 and the frames
after the write run with OFF at 1. Revision 1's expectations of registers
fail on revision 2 for that reason, with LIMIT read as 1 where 0 was
expected.

Section 12.3 of the interface specification fixes, clock by clock, which
frame a LIMIT write reaches and which count a DISPLACED read returns. The
bench adds a probe for it. A probe sends its packets back to back after the
frame-done record of the frame before, so that one of them transfers a
chosen number of edges from edge E, the entry to DETECT. The last packet is
the frame's first detection. The next frame's load waits whole in the load
FIFO, so E falls at the same distance from the frame-done record in every
trial, and the first probe of a case measures that distance. The bench then
finds E of each probe from the ports, as section 12.3 allows:

* A first detection that waits at the head raises ``det_ready`` again at
  edge E + 1.
* Two STATUS reads sent just ahead of a counter read return phase 2 only at
  edge E or later.

The case carries two expectations for every probed frame and for every reply
that a probe decides, one for a probe that acted before the entry and one for
after it. The bench checks the one that fits the edge it found, checks that
the STATUS replies agree with that edge, and fails when an offset that the
case requires was never placed. The required offsets are E - 2 and E - 1
for a LIMIT write and E and E + 1 for a DISPLACED read.

2. Runs
=======

The design description of revision 2 lists the twelve runs below, the most
that sign-off allows. Runs 1, 2, 7, 8, 9 and 12 are revision 1's runs as
they were. Runs 3 to 6, 10 and 11 read revision 2's cases. In those runs the
cases of the earlier revisions have the expectations of revision 1, which
the generator found equal to revision 2's.

====  ============================================================  =============================================
Run   Cases                                                         Covers
====  ============================================================  =============================================
1     workload                                                      OFF at 0 against revision 1, power
2     backpressure, seed 2                                          OFF at 0 against revision 1
3     registers, claim_latency, seed 5                              Registers with LIMIT at 0x07, claim latency
4     edges, off_edges, seed 2                                      Grid edges with OFF at 0 and at 1
5     claims, retry_limit, spacing, off_claims, off_retry_limit,    Limit cases with OFF at 0, and the same
      off_spacing                                                   stimulus with OFF at 1
6     queue, displaced_count, limit_entries, off_queue,             Dense clusters, saturation and entry flags
      off_displaced_count                                           with OFF at 0 and at 1
7     load_reset, seed 3                                            Resets in mid-load
8     resets1, seed 1, random start                                 Each reset alone in mid-traffic
9     resets2, seed 2, random start                                 As run 8 with another seed
10    random1, limit_frames, seed 4                                 Random traffic, LIMIT between and in frames
                                                                    and across resets
11    displaced_phases, limit_dense, limit_release,                 Revision 1's counts and releases, the release
      limit_release_off, limit_entry, seed 7                        case with OFF at 1, the entry to DETECT
12    reset_race, seed 6                                            Load FIFO reset at each pointer value
====  ============================================================  =============================================

3. Cases of revision 2
======================

The cases whose names begin with ``off_`` replay a case of revision 0 or 1
whose frames revision 1 changes. OFF is written to 1 after every core reset,
and DISPLACED is read after every frame-done record. The generator builds
each frame's expectation as revision 0's bench would and stops when a frame
differs from the one that the same stimulus gives in revision 0. A frame is
therefore compared record for record when at most 16 of its detections
claim a track or when RELEASES reads 0, and by the properties of section
11.5 otherwise. A DISPLACED read after a frame with OFF at 1 must return 0.

The points of section 12 and the case that covers each are listed in the
table below.

=========================================  ===========================================================
Point                                      Case and frames
=========================================  ===========================================================
OFF at 1 against revision 0                off_claims, off_edges, off_queue, off_retry_limit,
                                           off_displaced_count, off_spacing (76 frames, up to 279
                                           claiming detections)
OFF at 0 against revision 1                Runs 1, 2, 5, 6 and 11 on revision 1's expectations
OFF changed between frames                 limit_frames 1.0 to 1.5 (0, 1, 1, 0, 1, 0), limit_release_off
A write in DETECT acts at the next frame   limit_frames 1.6 to 1.9, the read returning the new value
                                           while the frame runs with the old one
A write in DRAIN or READOUT                limit_frames 1.10 to 1.12
LIMIT write at E - 2 and E - 1             limit_entry: 11 write probes at E - 17, E - 4 to E - 1 and
                                           E or later, from 0 to 1 and from 1 to 0
DISPLACED read at E and E + 1              limit_entry: 4 read probes at E - 1, E, E + 1 and E + 2,
                                           after a frame with DISPLACED 3
Read-back of bit 0, other bits 0           limit_frames: 0xFFFFFFFF, 0xFFFFFFFE, 0x80000001,
                                           0x00000002 and 0x00000001 written and read; registers
Reset value after a core reset alone       limit_frames 1.14 to 2.0 and 2.1 to 3.0: LIMIT reads 0 and
                                           the next frame is limited, also after a reset in DETECT
Load reset alone                           limit_frames 1.13: LIMIT stands in LOAD and in DETECT
Both resets                                limit_frames 3.0 to 4.0
Release case of section 12.4               limit_release_off 1.0 and 1.2: detection 0 leaves after its
                                           entry is released, checked by the properties with RELEASES 1;
                                           detection 1 retries beyond half the gate, DISPLACED 0
=========================================  ===========================================================

In limit_release_off the generator checks that the frame shows the case of
section 12.4: in the spaced order of revision 0 detection 0 leaves, while
the stable matching gives it its second track. The frame with OFF at 0
between the two gives detection 1's leave at the limit and DISPLACED 1.

The probes of limit_entry were placed as listed below in the sign-off run
``rev2-bench``, and the same placements came with seeds 1 to 12.

===============  =================================================  ================
Probe            Placed at                                          Acted
===============  =================================================  ================
LIMIT write      E - 17 (the first probe), E - 4, E - 3, E - 2      Before the entry
LIMIT write      E - 1, E or later                                  After the entry
DISPLACED read   E - 1, E                                           Before the entry
DISPLACED read   E + 1, E + 2 or later                              After the entry
===============  =================================================  ================

4. Results
==========

The sign-off commands of ``make rev2-bench`` and ``make rev2-test`` were run
with ``-j 4`` added, on the patched copy and the cases of ``make
rev2-cases``, with ``rev2/rtl.patch`` of SHA-256 ``2b6b00c7...b22007d6`` and
``rev2/tb.patch`` of SHA-256 ``e06c44ba...20bf6f49``. Their results are
listed in the table below.

===================  ===========================================================================
Target               Result
===================  ===========================================================================
``rev2-bench``       Bench 16 of 16 items, 12 runs pass, 46 s with the build
``rev2-test``        Bench 16 of 16 items; lines 100% (1104 of 1104), branches 100% (369 of
                     369); mutants 27 of 30 all and 16 of 20 control
===================  ===========================================================================

The bars of the locked limits are 26 of 30 and 14 of 20. The survivors are
14, 16 and 28 (all) and 91, 100, 101 and 104 (control), the survivors of
revision 1's final run, all in base logic. The draw put no mutant in the
logic of revision 2. Mutant 12, in the GATE address compare of the register
unit, was caught by run 10. The faults of section 5 stand in for the draw.

In a build of the same bench outside sign-off the twelve runs took 5.4 s and
6.6 s together, against 3.8 s and 5.7 s for revision 1's twelve runs on the
same build, timed in turn on a loaded machine.

5. Bad inputs
=============

The twelve runs were run on revision 1's RTL, where LIMIT does not exist,
and on copies of revision 2's RTL with one fault planted in each. The faults
and the runs that failed are listed in the table below, with the failing
cases.

===============================================  =============  ==========================================
RTL                                              Runs failed    Cases failed
===============================================  =============  ==========================================
Revision 1                                       3, 5, 6, 10,   registers, off_claims, off_retry_limit,
                                                 11             off_spacing, off_queue, off_displaced_count,
                                                                limit_frames, limit_release_off,
                                                                limit_entry
Active OFF loaded at every clock                 10, 11         limit_frames, limit_entry
Active OFF loaded one clock after the entry      11             limit_entry
LIMIT and the active OFF reset to 1              5, 6, 10, 11   claims, retry_limit, displaced_count,
                                                                limit_entries, displaced_phases,
                                                                limit_release, limit_frames, limit_entry
LIMIT read returns the active OFF                3, 10, 11      registers, limit_frames, limit_entry
LIMIT read returns OFF in bits 0 and 1           3, 10, 11      registers, limit_frames, limit_entry
DISPLACED cleared one clock after the entry      11             limit_entry (the read at E + 1)
With OFF at 1 every displaced holder leaves      5, 6, 10, 11   off_claims, off_retry_limit, off_spacing,
                                                                off_queue, off_displaced_count,
                                                                limit_frames, limit_release_off,
                                                                limit_entry
===============================================  =============  ==========================================

The check that every required offset was placed failed on a copy of
limit_entry that also asks for a LIMIT write at E - 6, which no probe hits::

    ERROR 71866.1 ns: no LIMIT write was placed at E-6

Runs 1, 2, 4, 7, 8, 9 and 12 passed on every bad input. Runs 1 and 2 keep
revision 1's expectations, whose frames in dense traffic are checked by the
properties, so a LIMIT that resets to 1 passes them. The case off_edges
passed on every bad input: its frames have no displaced holder with an
entry, so no fault of the limit shows in them, and it stands as a check of
frames with OFF at 1 in general.

6. Not run and weaknesses
=========================

* The placement of a probe rests on E falling at the same distance from the
  frame-done record in each trial. Its judgement does not, since each probe
  is judged at the edge found at its own ports, and a required offset that
  was not hit fails the case.
* A probe finds E exactly only when its detection waits or its STATUS reads
  straddle E. Writes at E or later and reads at E + 2 or later are judged as
  after the entry, with the offset given as a bound.
* Only DISPLACED is read at the entry. RELEASES follows the same rule in
  section 12.3 and is read only after frames.
* The cases of the earlier revisions are replayed with OFF at 1 only where
  revision 1 changes their frames. Workload, backpressure and random traffic
  run with OFF at 0 alone.
* The probed build of the bench (SRAM probes, synchronizer variation) and
  gate-level simulation were not run on revision 2.
* The cases are written at build time from the checkout's model, and a
  change of the model writes them again. A change of the base generator in
  ``tb/`` does not, because the input stamp of the patched copy leaves that
  file out.
