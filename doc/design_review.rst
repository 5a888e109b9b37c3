.. ============================================================================
.. design_review.rst: design review findings and their fixes
.. ============================================================================

==================
TGS Design Review
==================

1. Findings
===========

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets.
Findings R1 to R12 are serious and M1 to M3 minor. Rows L1 to L4 are cases
found in later work on the architecture and reviewed in the same way. Rows
L5 to L9 come from the review of the functional revision's specification,
made before its RTL patch was written, and rows L10 and L11 from its
implementation and a second review. Rows S1 and on come from the review of
the release 1.2 plan, which adds spare cells and revision 2, and rows L12 to
L14 from a review of revision 2's patch, specification and model and of the
spare cells as laid out. Rows P1 to P5 come from the review of the release
1.3 plan, which adds the low-power revision 3. Rows V1 to V3 come from a
review of revision 3's RTL change (58 clock gates in the claim unit,
binning, detection input and registers) and of its proof against revision
2. That review found no functional fault. The proof and a lockstep
simulation of both revisions with resets at random instants agree at every
port. The fixes are part of the
Track-Gated Detection Selector Specification, the TGS Interface
Specification and the TGS Claim Unit Specification.

A test is named by its testbench run (``workload``, ``backpressure``,
``registers``, ``edges``, ``claims``, ``queue``, ``load_reset``,
``resets1``, ``resets2``, ``random1``, ``claim_latency``, ``reset_race``),
by a run of the probed bench under ``make bench-probes``, by a run of the
claim protocol models under ``make model``, by another make target, or by a
run record in ``runs/``. All twelve testbench runs pass on the RTL as built.
The five model runs pass, and the five negative model runs fail as they
must. The table below gives each failing case, its severity, the fix or
the reason for none, the test or run that covers it and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 14 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - Detection D gates T1 (d2 3) and T2 (d2 7), wins T1 and keeps a queue
       entry for T2. Nothing displaces D. DRAIN waited for an empty retry
       queue, so it never ended and ``det_ready`` stayed 0.
     - critical
     - DRAIN waits only for claims in flight and waiting entries. READOUT
       clears the whole queue, so no distance carries into the next frame.
     - ``claims``: frame done 282 clocks after frame end (limit 320), then
       detection 0 of the next frame displaced
     - Run, passed
   * - R2
     - The claim macro's read access (5.33 ns, 5.60 ns derated) leaves about
       0.5 ns for a compare that needs over 2 ns. With the compare a cycle
       later, d1 (track 40, d2 9, clock 0) and d4 (track 40, d2 4, clock 3)
       met at one edge, d1's write was not forwarded and d1 was lost.
     - critical
     - Read at cycle 14, capture at 15, compare and forward at 16, write at
       17. Forwarding covers the three earlier claims whose writes land at or
       after the read edge. Latency is 17 clocks.
     - ``claims``, model runs ``pipeline_r2`` and ``pipeline_r2_two_forwards``
     - Run, passed
   * - R3
     - 15 waiting entries and one holding entry. Detections A, B and C issue
       back to back and each loses with two candidates left. Queue space was
       checked at issue but taken three cycles later, so B and C found no
       entry.
     - major
     - An entry is reserved at issue, so every claim in flight owns its
       entry, and a claim that needs one issues only when a free or holding
       entry is there to take.
     - ``queue``, model run ``pipeline_r3``
     - Run, passed
   * - R4
     - The tracker has written 5 words and the core has read 3 when
       ``rst_trk_n`` falls alone. Clearing the core's read pointer from it
       released a clk_core register at a clk_trk instant, and uncleared
       synchronizer stages made the core bin words 0 and 1 twice.
     - major
     - Each side of the load FIFO is reset only from its own domain and the
       other side flushes through a synchronized handshake. ``trk_ready``
       stays 0 until both sides agree that the FIFO is empty.
     - ``load_reset``: load reset after 5 words written and 3 binned, at 8
       phases, and in each cycle of a word's crossing. ``resets1``, ``resets2``
     - Run, passed
   * - R5
     - Range and Doppler correlated at 0.9 with e = (2, 2, 0) give
       e^T S^-1 e = 4.2. The lower-triangular factor used in place of R
       gives 25.6, so a gate of 7.81 rejected the detection.
     - major
     - The slot holds the upper-triangular R with R^T R = S^-1, and the lane
       computes abs(R e)^2. The interface specification states the
       convention for the tracker.
     - ``claims``, and the reference model's unit tests
       (``tests/test_model.py``)
     - Run, passed
   * - R6
     - Four tracks at one range and Doppler bin to one cell. The fourth found
       three slots in use and vanished, so it was never a candidate and the
       tracker was not told.
     - major
     - The track is not stored, OVERFLOW increments and a cell overflow
       record carries its track number.
     - ``edges``
     - Run, passed
   * - R7
     - The last detection of frame N, a frame-end packet, then a gate write
       for frame N+1. The new gate was in force from about cycle 3 and the
       detection reached its compare at cycle 9, so it was judged with the
       next frame's gate.
     - major
     - A gate write takes effect at the next entry to DETECT (row L1), so it
       cannot reach a detection accepted before it.
     - ``registers``
     - Run, passed
   * - R8
     - A track predicted at Doppler cell 31.9 and its detection aliased to
       0.1. The fetch masked cell -1 as off the grid, and the linear residual
       of 31.8 cells would fail any gate.
     - major
     - The Doppler cell index wraps modulo 32 in the fetch, the Doppler
       residual is taken modulo the span in the lane, and only cells beyond
       the range axis are masked.
     - ``edges``
     - Run, passed
   * - R9
     - The standard-cell ceiling used the requirements' rough macro areas.
       The LEF sizes give 1.785 mm2 of macros, so a 7 mm2 outline leaves
       2.14 mm2 for cells at 60%, not 2.3 mm2. Hold buffers on about 2,400
       macro data and mask pins also count.
     - major
     - The ceiling is 2.14 mm2 at placement with scan flops and hold buffers
       in (1.87 mm2 at the first outline). Bit masks are decoded beside each
       macro.
     - ``runs/placement_full_size.rst``: 1.545 mm2 of cells with scan flops at
       the floorplan, about 1.63 mm2 placed
     - Run without hold buffers, 0.5 mm2 below the ceiling
   * - R10
     - Six lanes over four tiles of three slots is 1.5 lanes a tile. Either
       two tiles need three cycles (one detection every third clock, against
       two), or 85-bit operand buses cross 238 um of macro rows that only
       Metal5 passes.
     - major
     - None needed. The first synthesis at L = 12 gave 83,699 cells, below
       the 105,000 estimated, so L = 12 is kept with its tile-local lanes.
       L = 6 would need a lane column behind a transfer stage and a new
       review of floorplan and latency.
     - ``runs/synthesis_flat.rst``: 83,699 cells at L = 12
     - L = 12 chosen. L = 6 not synthesized, its route not run
   * - R11
     - At L = 12 a new claim is ready every clock. A cluster of 60 detections
       on tracks 40 and 41 displaces a holder every third claim, the 16
       entries fill after about 48 clocks and the rate falls below one
       detection a clock.
     - major
     - None in logic, because the claim table takes one claim a clock. The
       specification states that 12/L holds while claims per detection stay
       below 12/L and gives the cluster rate (2/3 of a detection a clock,
       0.75 if retries never displace).
     - ``workload``: 1.000 clock a detection. ``queue``: 1.322 in the cluster
     - Run, passed
   * - R12
     - y0 = R00 e0 + R01 e1 + R02 e2 with 12-bit residuals and 9-bit factors
       needs about 25 partial-product rows, 7 full-adder levels and a 24-bit
       add, about 7.0 ns with register overhead and derate (an estimate).
     - major
     - Lane stages are split by delay over six stages (cycles 5 to 10).
       Products and squares stay in carry-save form, the full add has a
       stage of its own, and the last stage holds saturation and the gate
       compare.
     - ``runs/placement_full_size.rst``: lane stage 2 at +0.506 ns placed at
       the slow corner. ``runs/signoff_base_clean.rst``: no lane path among
       the five worst, worst setup +0.449 ns in the claim unit
     - Run, met at sign-off (run 9)
   * - M1
     - The clock root was planned at the die centre, which falls on a macro
       row.
     - minor
     - The root is placed in the control region beside the east spine.
     - Clock tree synthesis. ``runs/signoff_base_clean.rst``: latency
       2.459 ns, skew 0.355 ns, clock slew 65 ps
     - Run, passed (run 9)
   * - M2
     - The east spine was given as 140 um, but the outline leaves about
       100 um between the tiles and the notch.
     - minor
     - The east spine is 100 um.
     - ``runs/placement_full_size.rst``
     - Run, met
   * - M3
     - The slow-corner hold on macro data and bit mask was given as 0.85 ns,
       which is the address's figure.
     - minor
     - 1.05 ns on data and bit mask, 0.85 ns on the address, used for the
       hold-buffer count.
     - Hold repair after the clock tree. ``runs/placement_full_size.rst`` shows
       the SRAM data inputs at -0.698 ns before repair.
       ``runs/signoff_base_clean.rst``: worst hold +0.050 ns at the fast
       corner, no SRAM input among the five worst
     - Run, met (run 9)
   * - L1
     - The ECO's retry rule compares a displaced holder's next distance with
       half the gate. With the gate sampled at decode, each of the 16 queue
       entries would need its own 16-bit gate, far beyond the ECO's 8 flops,
       and a gate write between two detections gave their retries different
       limits.
     - major
     - A gate write takes effect at the next entry to DETECT. One gate holds
       for all detections and retries of a frame, and the claim unit reads
       it directly.
     - ``registers``
     - Run, passed
   * - L2
     - ``rst_trk_n`` alone clears the write pointer at once after 5 words
       written and 3 read. The cleared pointer can reach the core through its
       synchronizer ahead of the flush request, and the core, seeing write
       pointer 0 against read pointer 3, bins stale words as predictions.
     - major
     - The write pointer clears only after the core has stopped reading and
       acknowledged. Each reset is held for at least 8 clk_trk and 12
       clk_core cycles so that the handshake completes.
     - ``reset_race``: each write pointer value, and the stale entry that
       ends a load, with every synchronizer resolving a clock late at
       random in ``make bench-probes`` (seeds 1 to 8). ``load_reset``,
       ``resets1``, ``resets2``
     - Run, passed
   * - L3
     - Nothing ended LOAD. A frame of ten tracks never entered DETECT, and an
       empty load had no word to carry an end.
     - critical
     - LOAD ends with a word whose ``last`` bit is set, carried in order on
       the load stream, also for an empty load. DETECT starts only after
       binning has written all earlier predictions.
     - ``edges``: empty loads and words without a track. Every run ends each
       load with ``last``
     - Run, passed
   * - L4
     - Output room was reserved for claims only. With ``out_ready`` low,
       status replies and no-gate unassociated records took the last free
       entries while four claims were in flight, and a claim that lost at
       compare had no entry for its record, which is written without a
       handshake.
     - major
     - One rule for every record source. A side record is written, and a
       claim issues, only while the free entries exceed the reserved ones by
       at least two.
     - ``backpressure``
     - Run, passed
   * - L5
     - Revision 1 spacing had no slack. At L = 12, ``out_ready`` 1 and gate
       14.0: detection 0 at clock a (track A at 0), a register write at
       a + 1, its read-back at a + 2, detection 1 at a + 3 (A at 0, B at
       4.0), detection 2 at a + 8 (B at 4.0, C at 9.0). The read waits a
       clock after the write, so detection 1 claims a clock late, detection
       2 takes B first, is displaced by detection 1's retry and leaves at
       its next retry (DISPLACED 1) instead of taking C. At L = 6 the input buffer alone
       delays a detection.
     - major
     - No register packet between the first and the last detection of a
       frame, detections at least 12/L clocks apart, and 4s - 2 clocks (4s + 1
       where an entry can be released) in place of 4s - 3 (4s), one clock
       beyond the pipeline's need. The reference model's spacing check
       follows the rule.
     - ``tests/test_model.py``. Revision 1 case ``spacing``: this stream,
       expected by invariants, then the rule's spacing, expected exactly
     - Model tests passed. ``spacing`` not yet run on the revision 1 RTL
   * - L6
     - The claim unit specification said that each holding entry's limit
       result can be prepared before cycle 16, a structure the patched RTL
       need not use, and gave no size. Selecting the holder's next distance
       from 16 entries and comparing it is about three times the
       requirements' estimate of about 100 gates and 8 flops.
     - major
     - The specification stated the requirement (decided at cycle 16 in the
       clock of the compare, no added stage, latency 17) and left the
       structure to the RTL. Superseded by L10, which moves the decision to
       the issue of the holder's retry.
     - See L10
     - See L10
   * - L7
     - ``displaced_inc`` was described as registered from the decision,
       which reads as a flop behind the decision register. It is loaded at
       edge 16 with the decision register and counted at edge 17.
     - minor
     - The claim unit specification (ports and section 3.3) and the
       interface specification (section 11.3) give the flop and its edges.
       Since L10 it is loaded with the decision of the leave, and section
       3.3 of the claim unit specification counts 28 added flops.
     - Equivalence of the revision 1 netlist with the patched RTL, and its
       flop count
     - Not run
   * - L8
     - A GATE write still at the head of the stream in the last LOAD clock
       misses the entry to DETECT and applies to the next frame. A DISPLACED
       or RELEASES read in the first DETECT clock returns the previous
       frame's count. The specification gave no outcome, and the reference
       model refused every GATE write that could meet the entry.
     - minor
     - The order is free (interface specification, sections 7.5 and 8). The
       model accepts such a write when both gates give the frame one
       expectation, and refuses it otherwise because an expectation holds
       one kept list a detection. Counter reads in that window are masked.
     - ``tests/test_model.py``. Last frame of ``spacing``
     - Model tests passed. ``spacing`` not yet run on the revision 1 RTL
   * - L9
     - The protocol models left out the retry limit, so a leave at the limit
       that meets a release, a reservation or a forwarded decision was not
       checked.
     - minor
     - A within-limit bit on each kept candidate of both models. Since L10
       a displaced holder's entry waits with a displaced flag, and its retry
       leaves when its next candidate is not within, freeing the entry at
       issue. The message model uses two distances to stay within five
       minutes, and a revision 0 run keeps three.
     - ``make model``: ``messages``, ``messages_revision0``,
       ``pipeline_all``, ``pipeline_r2``, ``pipeline_r3``, and the negative
       runs, among them ``messages_limit_inverted``,
       ``pipeline_release_unmasked`` and ``pipeline_limit_keeps_entry``
     - Run, passed. The five negative runs fail as they must
   * - L10
     - The retry limit decided at cycle 16, in the compare of the
       displacing claim, could not be built within the ECO. Selecting the
       holder's next distance at cycle 16 missed clk_core by 1.7 to 2.4 ns.
       Results prepared for each entry took 74 flops and, after timing
       repair, about 750 cells added, against the limit of 400 cells added
       or moved (``runs/eco_trials.rst``, T1 to T3b).
     - major
     - The limit is applied to the displaced holder's retry, one clock
       after it issues. A displaced flag for each queue entry marks the
       holder. A retry beyond the limit is forced to lose through the
       cycle-15 forwarding registers and gives the record at cycle 16; a
       holder with a further candidate leaves at its last one. The leave
       counts in the cascade of the spacing rule (interface specification,
       sections 11.2 and 11.4, claim unit specification, section 3.3).
     - ``runs/eco_revision.rst``. ``tests/test_model.py``, ``make model``,
       revision 1 bench case ``limit_release`` (gaps 4 and 5)
     - Run. Timing met (+0.300 ns). 448 cells added and none moved, over
       the limit of 400, listed in ``signoff/pending``. Model tests, model
       runs and the revision 1 bench passed
   * - L11
     - A review of the retry-issue rule found the issue path (lowest waiting
       entry, distance select, 16-bit compare, entry next state) 0.080 ns
       over in a placed trial of the claim unit alone, and the rule's flop
       and gate estimate left out the register side.
     - medium
     - The compare moved one clock after the issue, onto the issue
       register's distance and a copy of half the gate beside the claim
       unit. The claim unit specification, section 3.3, gives the 58 flops
       and the synthesized and laid-out counts.
     - ``runs/eco_revision.rst``
     - Run, met (+0.300 ns at the slow corner)
   * - S1
     - With OFF at 1, detections 0 to 16 each keep two candidates and hold
       their first track. Detection 16 finds no free entry and releases the
       entry of detection 0, and detection 17 then displaces detection 0,
       which leaves unassociated. The order-free reference gives detection 0
       its second track. A DISPLACED read in the clock of the entry to
       DETECT can return the previous frame's count.
     - major
     - A frame with OFF at 1 has the behaviour of revision 0, not its
       reference result. It is compared record for record when at most 16
       detections claim or RELEASES reads 0, and otherwise by the properties
       of section 11.5 of the interface specification with DISPLACED at 0
       (section 12.4). Section 12.3 gives the clock at which a LIMIT write
       takes effect and the frame whose count a DISPLACED read returns.
     - ``tests/test_model.py``: the revision 2 tests, among them the
       release case and a LIMIT write that races or follows the entry to
       DETECT. The revision 2 bench: frames with OFF at 1 checked as the
       revision 0 bench checks them, and the write and a DISPLACED read in
       the clock of the entry
     - Model tests passed. The revision 2 bench passes all 12 runs, and its
       cases of OFF at 1 fail on RTL copies in which every displaced holder
       leaves or LIMIT resets to 1 (run record of the revision 2 bench)
   * - S2
     - The stitch takes every scan flip-flop into a chain and stops when
       ``scan_en`` does not reach every scan enable pin. A spare flop with a
       tied scan enable stops it, and the floorplan check reports that scan
       enable as not driven by ``scan_en``.
     - major
     - The stitch and the scan enable tree leave the spare flops out by
       name, and the floorplan check accepts a spare's scan enable tied low
       while the spare is unused (plan, section 9.1).
     - ``make stitch`` on the base with spares; ``make check-floorplan-final``
       and ``make eco-check-floorplan`` with the tie-high copy
     - Run. 218 spare flops left out of the chains, 12,441 scan enables
       reached, both floorplan checks pass and their copies fail
   * - S3
     - The revision 1 routing loop repairs antennas by adding diodes, and its
       dead-logic sweep deletes cells that lost every load, such as a tie
       cell whose spare was untied. Either breaks the base-layer keep of
       revision 2's frozen table.
     - major
     - Each spare group holds two antenna diodes. Revision 2's stage adds
       and removes no cell: it reroutes or connects spare diodes for an
       antenna, keeps the tie cells and fails on a changed cell count.
     - Revision 2's ECO stage and ``signoff/tgs_rev2.toml`` with
       ``base_layers`` kept
     - See the revision 2 sign-off in the run table
   * - S4
     - Revisions 0 and 1 placed again with spares change every base layer
       against release 1.0's masks, and a digest file that takes the first
       row of a label keeps checking release 1.0's.
     - critical
     - Release 1.2 is a new tape-out database with full mask sets for
       revisions 0 and 1. Revision 2 is metal-only against release 1.2's
       revision 1. The new digests have labels of their own (``rev0-1.2``,
       ``rev1-1.2``, ``rev2-1.2``), matched exactly, and release 1.0's rows
       stay as history.
     - ``make release-digests`` and ``make release-digests-fault``
     - Run. Both revisions equal their release 1.2 rows, and the copy with
       one shape moved fails
   * - S5
     - CI leaves sign-off's routing, antenna, DRC and LVS checks out because
       revisions 0 and 1 are compared byte for byte with released digests.
       Revision 2 has none, so a short left by its reroute would pass CI.
     - major
     - Revision 2's digest joins the released layouts after its sign-off and
       is checked in CI, and its ECO stage fails on a router DRC or antenna
       report that is not empty.
     - ``make rev2-digest`` in CI, the stage's own DRC and antenna checks
     - See the revision 2 sign-off in the run table
   * - L12
     - A GATE write transfers at edge E - 1 and a DISPLACED read at edge E,
       after a frame that left DISPLACED at 1. The read waits a clock behind
       the write and returns 0, the count of the frame being entered. The
       interface specification, section 12.3, concluded from its read rule
       that every counter read at a <= E returns the count of the frame
       before, and left the wait out.
     - minor
     - The conclusion takes the wait in. A RELEASES or DISPLACED read
       returns the count of the frame before when it transfers at a <= E,
       or at a <= E - 1 when a register write transferred at a - 1, and the
       new frame's count otherwise. A bench that finds E from such a read
       uses the same rule.
     - A simulation of the patched RTL outside the bench, with a write and
       a read back to back at 200 placements from E - 16 to E + 24. The
       revision 2 bench's entry cases are to add a read behind a write at
       E - 1
     - Run. The RTL follows the read rule of section 12.3 at every offset,
       and all six reads at E returned 0. Section 12.3 now states the rule
       with the wait
   * - L13
     - ``make check-floorplan`` checks the base on the DEF of detailed
       placement, which the spare stage has not yet changed. On release
       1.2's base it sees none of the 218 spare flops and passes, and its
       negative case (a spare's scan enable tied high) is skipped without a
       failure, because no spare flop is found to alter.
     - minor
     - The base is checked on its routed DEF, as revision 1 and the grade
       are. With the spare settings given, the negative case fails when the
       DEF holds no spare flop with a tie-low scan enable, and the grade's
       check runs without them.
     - ``scripts/check_floorplan.py`` with ``--negative`` on the base's
       routed DEF: the spares are seen and the copy with a tie-high scan
       enable fails as it must. On the DEF of detailed placement no spare
       is seen
     - Fixed. ``make check-floorplan-final`` checks the routed base with
       the spare rules and passes, its tie-high copy fails, and the check
       with the spare rules on the placed DEF fails on the missing spares.
       ``make check-floorplan`` keeps the placed DEF for sign-off's planted
       faults
   * - L14
     - In a copy of revision 1's routed DEF the spare flop
       ``spare_g000_flop0`` is put to use, with its data input and output
       on logic nets, while its scan enable stays on the group's tie-low net
       and its reset on the tie-high net. ``scripts/check_floorplan.py``
       passes the copy, because it accepts a spare's tie-low scan enable by
       name whatever the flop's use, and ``scripts/spare_report.py --used``
       lists the flop without a fault. A metal-only revision that leaves a
       new register out of the scan rewiring and out of its chain list
       passes both scripts and the scan shift run.
     - minor
     - A spare flop's tie-low scan enable is accepted only while its outputs
       drive nothing. A spare flop in use takes its scan enable from
       ``scan_en`` and its reset from the core reset, and both scripts
       check it.
     - Both scripts on the altered copy of revision 1's routed DEF
     - Fixed. ``scripts/check_floorplan.py`` now fails the copy (scan enable
       of a spare in use neither tied low nor from ``scan_en``) and
       ``scripts/spare_report.py`` fails it (an unused spare drives a net,
       and a spare flop in use with its scan enable or reset still tied)
   * - P1
     - The tags are read six clocks after the geometry. Reading them first,
       so that only the geometry macros holding tracks are read, moves every
       claim write and output record one clock later, which the proof
       against revision 2 and the unchanged ports forbid. A partial read also
       breaks the rule that a bank's four geometry macros are enabled
       together, which the locked bench checks.
     - critical
     - No measure moves a cycle of the pipeline, and partial geometry reads
       are out. The power target rests on clock gating of the flip-flops
       that ran on free clocks (about 24 mW) and on the clock tree.
     - ``make rev3-proof``. The probed bench (the build of
       ``make bench-probes``) on revision 3's sources, built by hand because
       revision 3 has no make target for it
     - Run. Proved equal, 12,436 registers paired and 59 outputs compared.
       The probed bench passes all 23 runs
   * - P2
     - The project's equivalence scripts passed only on a full match and
       could list no point that may differ. A read enable held low in idle
       cycles would fail them on every landing, and the locked bench has no
       place for a new assertion.
     - major
     - The proof takes a committed list of the points that may differ, each
       with its reason and review row, and fails on any other point.
       Assertions of a listed point go into revision 3's RTL patch, which
       the unchanged bench evaluates. Revision 3's list is empty.
     - ``make rev3-proof`` and ``make rev3-proof-fault``
     - Run (their proof script and point check, about 17 s a proof). Equal
       with the empty list, every register paired by name. The planted
       change of the ranking's second gate gives 89 unlisted points and
       fails, and that of the retry queue's state gate 32 (run record of
       revision 3's proof). See V1
   * - P3
     - The clock network and wire switching are about 40 mW of the 120.5 mW,
       and the clock tree and the routing set them, which a sign-off run at
       placement cannot see.
     - major
     - Each measure is judged before routing with the flow's own power
       analysis on the workload's activity. Sign-off's power and slack count
       only on routed databases, and the run record gives both figures.
     - The estimated and signed-off figures of the run record of the power
       work
     - Run. The estimate at global route read 89.823 mW and sign-off 89.744
       mW in run 31 (+0.1%), the clock tree stage +1.0%, placement before
       the tree -13.6% (run record of the power work)
   * - P4
     - A macro draws no read energy while its enable is low, so a gate on its
       clock saves about 0.5 mW in all. The gate would delay the clock lead
       of 0.59 to 1.24 ns that covers the macro hold and read margins.
     - major
     - None. Macro clocks take no gate. Holding a read enable low in idle
       cycles is allowed, and revision 3 does not use it.
     - Sign-off's timing at the macro pins
     - Run. No macro clock pin is driven by any of the 183 gates, and run 31
       meets setup and hold at every macro pin (pulse width at the macro
       clocks +2.84 ns slow), with clock leads of 0.64 to 1.56 ns
   * - P5
     - CI took 33 min 40 s with four groups, and a fifth group repeats the
       longest chain on the same cores. Two whole sign-offs side by side
       need more memory than the machine has.
     - major
     - ``make signoff`` builds the five layouts first and signs them off one
       at a time. CI starts revision 3's synthesis and its proof at once and
       may drop checks whose inputs a released digest already fixes, each
       of them written down.
     - The measured CI and ``make signoff`` times in the README
     - Run. CI took 31 min 55 s in a clean clone of 51e98d3 (70 steps
       passed, no check dropped for the fifth group), above the 30-minute
       aim. ``make -j4 signoff`` of 28334d1 took 150 minutes from a clean
       checkout, all five levels passing one at a time (run 33). With the
       revisions' coverage and mutants added CI took 36 min 29 s (73f539d);
       with the test command, revision 2's layout checks and the views run
       beside the layouts, 27 min 2 s (26db5f3, 79 steps passed)
   * - V1
     - The planted change of ``make rev3-proof-fault`` alters a gate that
       revision 2 already has, so no run had shown that a narrowed enable of
       one of the 58 new gates fails the proof. With the waiting-entry term
       taken out of the retry queue's state gate, the proof names 32
       differing points (``u_claim.entry_state``). With it taken out of the
       gates of the 16 entries, the checker finds 126 points and marks its
       list as cut short, so the proof script stops with an unreadable
       report and no verdict.
     - minor
     - None needed for safety, because both copies fail the proof. The
       planted changes should include a narrowed enable of a new gate, and a
       list cut short should be reported as differences with the points
       found.
     - The proof script on both altered copies. The lockstep simulation of
       revision 2 and the second copy
     - Run. Both copies fail the proof, and the lockstep simulation fails
       on the second after 899 clocks. The first copy's change is now the
       second planted change of ``make rev3-proof-fault`` (32 named points).
       Open for the report of a list cut short
   * - V2
     - In a copy of revision 3's stitched netlist the test enable (SCE) of
       the retry queue's state gate is tied low. The scan shift run still
       passes all eight chains. The gate's own enable follows the patterns
       in the chains and is 1 at 1,197 of the 1,770 shift edges and unknown
       at the rest, and the simulator clocks the flops on an unknown gated
       clock. The run cannot show that ``scan_en`` reaches a clock gate.
     - minor
     - None needed. The stitch stage counts every scan enable pin, clock
       gates included, and stops when ``scan_en`` misses one. The floorplan
       check fails a clock gate whose SCE does not come from ``scan_en``.
     - The scan shift run on the stitched netlist and on the copy. The
       floorplan check on the global-routed DEF and on a copy with that SCE
       cut from ``scan_en``
     - Run. ``scan_en`` reaches 12,559 pins (12,376 chain flops and 183
       gates). Scan shift passes both netlists. The floorplan check passes
       the DEF and fails the copy
   * - V3
     - In the four-state check the enable of the claim unit's written-stage
       gate is unknown in 799 of the 800 clocks after reset. It compares the
       entry-match vectors of the decision and written stages, which come
       from ``entry_number``, a register without reset that stays unknown
       until its entry is first reserved. The simulator takes each change of
       the gated clock from 0 to unknown as an edge, so the stage loads every
       clock as in revision 2, and a wrong enable would go unseen there.
     - minor
     - None. In silicon the bits have values, and the gate stays open only
       until the three vectors agree. The proof holds for every start state,
       and the power simulation starts from zeros.
     - The four-state check of ``make rev3-xcheck``, run again with all 58
       gated clocks probed
     - Run. No control output unknown. The other 57 gated clocks are known
       after reset
   * - L15
     - In revision 3's first RTL the input entries of the detection input
       and the stage words of binning are unpacked arrays, each word loaded
       behind a clock gate of its own. RTL readers take such an array as a
       memory with a write clock for each word, which they cannot map to
       registers. Sign-off's RTL check of run 30 stopped on the memory cells,
       and its mutant prover proved no survivor equivalent (24 of 30 and 12
       of 20 caught).
     - major
     - The four arrays are packed in revision 3's RTL patch, with the same
       registers, enables and names. The proof against revision 2 pairs
       their 566 bits by renaming, since packing changes the bit names.
     - Sign-off's RTL and mutant checks on the changed patch, and the proof
       against revision 2
     - Fixed. RTL check and mutants pass (26 of 30 and 17 of 20 caught, six
       proved equivalent), and the proof passes
   * - L16
     - In revision 3's second layout, hold repair put delay cells on the
       ``scan_en`` tree, whose loads include the test enables of the clock
       gates. The floorplan check followed buffers and inverters only, and
       refused 1,050 scan enables that came from ``scan_en`` through an
       even number of inverters and two delay cells.
     - minor
     - The check follows delay cells as buffers. A tie-high spare scan enable
       and a pin on the wrong edge still fail it.
     - ``make rev3-check-floorplan`` and its planted faults
     - Fixed. The layout passes, and both planted faults fail
