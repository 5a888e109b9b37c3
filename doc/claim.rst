.. ============================================================================
.. claim.rst: claim unit specification and protocol models
.. ============================================================================

=====================
TGS Claim Unit
=====================

1. Function
===========

The claim unit (``tgs_claim``) decides which detection holds each track. It
takes the ranked detections from ``tgs_rank`` at cycle 12, keeps them in a
16-entry issue FIFO, and sends one claim a clock through a read-compare-write
pipeline on the claim table. A detection that loses, or is displaced, retries
its next kept candidate from a 16-entry retry queue. A detection with no
candidate left leaves with an unassociated record. At the end of the frame the
unit reads the table out in track order, one association for each valid
entry, and clears it. In revision 1 a displaced holder retries only a next
candidate within half the gate. Otherwise its retry issues as a leave, a
claim that is forced to lose (section 3.3). In revision 2 the limit acts only
in a frame that entered DETECT with the OFF bit of LIMIT at 0.

The association rule, the output room rule and the retry queue rule are those
of the interface specification, sections 7.2 to 7.4. This section gives the
cycle behaviour behind them and the results of the protocol models.

The claim table is the two-port macro ``RM_IHPSG13_2P_256x32_c2_bm_bist``
behind ``tgs_sram_2p_256x32``. Port A only reads and port B only writes. Track
T is held at address T in the format below.

=======  ================  ============================================
Bits     Field             Meaning
=======  ================  ============================================
31       valid             The track is held
30:16    detection         Number of the holding detection
15:0     d2                Distance of the holder to the track
=======  ================  ============================================

2. Ports
========

All ports are on ``clk_core``. The ports are listed in the table below.

========================  =====  ===========================================================
Port                      Dir    Use
========================  =====  ===========================================================
``clk``                   in     Core clock
``rst_n``                 in     Asynchronous reset, active low
``test_mode``             in     Holds the macro enables off
``clear_start``           in     One clock: clear the table, the queue and the issue FIFO
``readout_start``         in     One clock: clear the queue and read the table out
``clear_done``            out    One clock, after the last of 256 clearing writes
``readout_done``          out    One clock, after address 255 has been cleared
``claim_idle``            out    Registered: no detection in the lanes or the issue FIFO,
                                 no claim in flight, no waiting entry
``issue_valid``           in     One clock for each detection entering the lanes (cycle 1)
``detect_credit``         out    Registered: the issue FIFO can take more detections
``rank_valid``            in     Ranked detection at cycle 12, one for every detection
``rank_number[14:0]``     in     Detection number
``rank_count[1:0]``       in     Kept candidates, 0 to 3
``rank_track[2:0]``       in     Packed 3 x 8 bits, kept tracks in order
``rank_d2[2:0]``          in     Packed 3 x 16 bits, their distances
``gate_active[15:0]``     in     Gate of the frame, used by the retry limit (revision 1)
``limit_off_active``      in     Registered in ``tgs_csr``: the frame's OFF, 1 turns the
                                 retry limit off (revision 2)
``out_free[4:0]``         in     Free entries of the output FIFO (register output)
``claim_reserved[2:0]``   out    Claims in cycles 13 to 16
``claim_rec_valid``       out    Unassociated record from the compare, no handshake
``claim_rec_data[47:0]``  out    The record
``side_request``          out    Unassociated record of a detection with no candidate,
                                 or an association during readout
``side_record[47:0]``     out    The record
``side_grant``            in     The side record is written at this edge
``release_inc``           out    One clock for each holding entry released
``displaced_inc``         out    One clock for each leave at the retry limit, loaded at
                                 edge 16 of the leave with the decision register
                                 (revision 1)
``queue_used[4:0]``       out    Retry queue entries not free
========================  =====  ===========================================================

3. Pipeline
===========

Cycle numbers count from the edge at which ``tgs_det_in`` accepts the
detection, as in the unit boundaries note. The stages of one claim are listed
in the table below.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
13     Issue register: detection number, track, d2 and queue entry of the claim
14     Port A read at the issue register's track
15     Read word captured at the macro pins, with no logic in between. Matches
       against the three claims ahead registered (section 3.1)
16     Forwarding, compare, holder lookup in the queue, decision register
17     Port B write of the winner from the decision register
=====  ========================================================================

A claim is therefore written 17 clocks after acceptance when the issue FIFO
is empty and the claim issues at once. The FIFO is bypassed when it is empty,
so the ranking output itself is the head of the FIFO in that case.

3.1 Forwarding
--------------

The read at cycle 14 sees every write that landed at an earlier edge. Three
earlier claims write at or after it (at cycles 14, 15 and 16 relative to the
claim), and a write at the read edge itself gives no defined data because the
macro has no collision logic. The compare therefore takes the holder of the
track from the youngest of these three decisions that wrote the same track.
Only when none of them did is the captured word used. The three decisions are
the decision register (write pending) and two history registers behind it
(writes done), so the compare and select is one cycle from registers.

The claim X wins over holder H when ``d2(X) < d2(H)``, or the distances are
equal and X has the lower number. It also wins an empty track. A winner is
written at cycle 17. A loser causes no write.

The three decisions that a claim can forward from are already in the
pipeline one clock before its compare. Together with the read word at cycle
15, the unit therefore registers, for each of them,
whether it has the claim's track, whether the claim ranks before it, and
which queue entries hold its detection number. The compare at cycle 16 then
selects among these bits, and only the compare with the captured word and
its queue lookup are computed in that cycle. The matches of a decision are
passed on with it, so a queue match can be three clocks old when it is used.
Only a reservation writes an entry's detection number, and the entry then
stays in flight for three clocks, so a stale match never meets a holding
entry.

3.2 Outcome
-----------

Each claim ends in exactly one of the cases below, decided at cycle 16.

==========================================  =============================================
Case                                        Action
==========================================  =============================================
X wins an empty track                       X holds, its entry (if any) becomes holding
X wins over H, H has a holding entry        X holds, the entry of H becomes waiting (in
                                            revision 1 also marked displaced)
X wins over H, H has no entry               X holds, H leaves (unassociated record)
X loses and has an entry                    The entry of X becomes waiting
X loses and has no entry                    X leaves (unassociated record)
X is a leave at the retry limit             Revision 1, and revision 2 with OFF at 0
                                            only: no write, X leaves (unassociated
                                            record), ``displaced_inc`` is loaded
==========================================  =============================================

A claim produces at most one record, at the decision register, which
``tgs_out`` writes at the next edge without a handshake.

3.3 Retry limit
---------------

The retry limit of revision 1 (interface specification, section 11.1) is
applied to the retry of a displaced holder's entry, one clock after that
retry issues. The displacement at cycle 16 is that of revision 0, and the
compare, forwarding, holder lookup, entry states and table paths of the base
are not changed.

Each queue entry has a displaced flag, derived from the entry states alone.
Only a displacement turns a holding entry into a waiting one, so a second
flop for each entry remembers that it was holding, and the flag is set in
the first clock of such a wait. The flag holds while the entry waits and for
one clock after its retry issues, and then clears. In that clock the flag of
the issue register's entry is set only for the retry of a displaced entry,
because a new claim never takes a waiting entry.

One clock after the issue the unit compares the issue register's distance
with a copy of half the gate, ``d2 > gate_active[15:1]``, which is exactly
``2 * d2 > gate``. The copy is taken every clock beside the claim unit,
because the gate register lies about 0.9 mm away. The gate changes only at
the entry to DETECT, many clocks before the first retry of a frame. When the
flag is set and the compare holds, the retry is a leave, and a leave bit goes
with it through cycles 14 and 15.

At edge 15 the leave bit sets the claim's forward-from-written1 register and
clears its two forwarded ranks, so at cycle 16 the leave loses its compare
against the forwarded history entry, whatever the table holds. It therefore
writes nothing, displaces no holder and is no forwarding source for the
claims behind it. A leave without an entry produces the unassociated record
of "X loses and has no entry" in the output entry that its issue reserved,
and ``displaced_inc``, a flop loaded at edge 16, is counted by ``tgs_csr``
into the 8-bit DISPLACED counter at edge 17. A leave that still keeps an
entry (the holder had two candidates left) loses as "X loses and has an
entry": the entry waits again, its flag is set again at edge 16, and its
last candidate, which lies at least as far, leaves the same way at its next
retry, where the entry is freed at issue as for any retry of a last
candidate. Such a holder makes two claims before it leaves and is counted
once.

The flops that revision 1 adds are listed in the table below.

==============================================  =====
Item                                            Flops
==============================================  =====
Displaced flags, one for each queue entry       16
Holding in the last clock, one for each entry   16
Copy of half the gate                           15
Leave bit, cycles 14 and 15                     2
``displaced_inc``                               1
DISPLACED counter in ``tgs_csr``                8
Total                                           58
==============================================  =====

The requirements estimate about 100 gates and 8 flops. The patched RTL,
synthesized and put into the routed base by the ECO stage, added 245 logic
cells and its 58 flops, and the ECO stage added 448 cells in all with timing
repair (``runs/eco_revision.rst``). Deciding the limit in the displacing
claim's compare needs the holder's next distance, selected from 16 entries
by the holder lookup, and a 16-bit compare in cycle 16, which already holds
the slowest compare of the unit. Results prepared for each entry before
cycle 16 avoid that path but need a compare or a result flop for every entry
and candidate. Both were tried and added far more cells
(``runs/eco_trials.rst``).

In revision 2 the leave condition has one more input, the frame's active
OFF (``limit_off_active``). It is a flop in ``tgs_csr`` that takes the
written OFF at the edge that loads ``gate_active``, one edge after the entry
to DETECT (interface specification, section 12.3). While it is 1 the leave
bit is never set, so the retry of a displaced entry issues, compares and
writes as in revision 0, and ``displaced_inc`` stays 0 without a gate of its
own. The displaced flags and the copy of half the gate keep running and are
not read. The active OFF changes only at the entry to DETECT, when no claim
is in flight and every entry is free, so no claim sees both values.

Revision 2 adds to revision 1 the two flops of LIMIT in ``tgs_csr`` (the
written and the active OFF), the write decode of address 0x07, bit 0 of the
read multiplexer and the input of the leave condition. It changes no other
signal of revision 1, so that it can be made on spare cells with metal
layers alone.

The synthesis of revision 2 (``make rev2-synth``) is compared with that of
revision 1 in the table below. Its equivalence with the patched RTL was
proved (``make rev2-equiv-synth``). The two added registers are the whole
change in registers. The other cells differ mostly in the inverters and
buffers that synthesis chose across the design, so the cell count is not a
measure of the change.

=========================  ==========  ==========  ==========
Synthesized                Revision 1  Revision 2  Difference
=========================  ==========  ==========  ==========
Cells                      84,855      85,164      +309
Registers                  12,374      12,376      +2
Inverters                  7,031       7,595       +564
Buffers                    3,307       3,191       -116
=========================  ==========  ==========  ==========

A release at issue and the displacement of the same holder on one edge keep
the rule of section 5: the release takes precedence, the holder leaves
without the limit and is not counted.

3.4 Spacing for the reference result
------------------------------------

A detection enters the lanes at cycle 1 when nothing holds it in the input.
A claim issued at edge t is decided at edge t + 3, and a waiting entry that
it creates issues at edge t + 4 at the earliest, in a clock with no new
claim ready. A detection that enters the lanes at edge i issues its first
claim at edge i + 12 when nothing waits ahead of it (i + 13 at L = 6), so a
cascade of s claims issues its last claim at i + 4s + 8 and decides it at
i + 4s + 11. A leave at the limit is a retry like any other and counts in
s, once for each candidate that the holder still keeps. A later detection that enters the lanes at edge i' issues behind that
last claim when i' >= i + 4s - 3. Its issue uses the entry states
registered one edge earlier, which include the last decision only when
i' >= i + 4s. That is needed when an entry can be released, because the
oldest holding entry may be the very holder that the last claim displaces.
A cascade of one claim has no retry to overtake, so without releases it
needs no spacing at all. Neither does a cascade of one claim followed by a
leave, as long as every cascade of the frame is of these two kinds, because
the leave does not use the table and such a frame has no other retry. In
any other frame the leave must issue before the next detection's first
claim, since it could otherwise take a retry slot from that detection's
cascade, and it counts in s. The bound of 33 claims for a cascade includes
the leaves, because a leave uses up one of the entry's two retries.

The interface specification states the spacing at acceptance, which is one
clock before lane entry only when nothing holds the detection in the input.
The cases that hold it are these.

* A register read waits one clock after a register write
  (``read_request`` is ``head_read && !csr_write``), and it waits for output
  room while unassociated records of higher priority take the side port.
  With a write and a read between two detections accepted at a and a + 3,
  the second enters the lanes at a + 5. If it has a cascade of two and a
  third detection is accepted at a + 8, the third's first claim and the
  second's retry fall due at one edge. The new claim goes first, and the
  retry then displaces the third detection, which leaves at its retry when
  its next candidate is beyond the limit.
* At L = 6 a detection waits while the one before it takes its second lane
  clock. Behind the two-entry input buffer, a detection accepted one clock
  after two others enters the lanes two clocks late.
* A detection that arrives before DETECT waits at the head of the stream.
  Only the first detection of a frame can do so, and its cascade is a single
  claim on an empty table at a time when every entry is free.

The interface specification therefore excludes register packets between the
first and the last detection of a frame, asks for the 12/L interval between
detections, and adds one clock to each bound: 4s - 2 and 4s + 1 clocks.
The reference model checks these conditions for each frame that it expects
exactly.

4. Issue
========

4.1 Admission
-------------

The unit counts the detections between ``issue_valid`` and ``rank_valid``.
``detect_credit`` is registered from the next-state values and is 1 while

    issue FIFO fill + detections counted + 5 <= 16.

The margin of 5 covers the detection issued at the current edge, the one
whose ``issue_valid`` is not yet counted, and three spare. ``tgs_det_in``
gates each issue directly on ``detect_credit``, so no detection issues past
a credit of 0; ``det_ready`` does not depend on the credit. At one detection a clock with an empty FIFO the count is 11,
so the credit stays 1 and the rate of 12/L holds.

4.2 Order of issue
------------------

Every clock at most one claim issues, under the output room rule of the
interface specification, section 7.3 (``out_free >= claim_reserved + 2``).
The head of the issue FIFO is served as follows.

* A head with no candidate raises ``side_request`` and leaves on
  ``side_grant``. It takes no claim slot.
* A head with candidates issues its first candidate when there is room and,
  if it keeps more than one candidate, an entry can be reserved.
* A retry issues only when no new claim issues in that clock. The lowest
  numbered waiting entry retries. In revision 1, and in revision 2 with OFF
  at 0, the retry becomes a leave one clock later when the entry's displaced flag is set and its distance
  fails the limit (section 3.3).

A head that cannot reserve an entry is not ready, so waiting entries retry in
those clocks. Every retry uses up a candidate, so this cannot deadlock.

5. Retry queue
==============

Each entry holds a detection number, up to two remaining candidates and a
state. The states are listed in the table below.

=======  =====================================================================
State    Meaning
=======  =====================================================================
free     Unused
flight   Reserved by a claim of its detection in cycles 13 to 16
holding  Its detection holds a track and has a candidate left
waiting  Its detection lost or was displaced and retries its next candidate
=======  =====================================================================

The rules are these.

* An entry is reserved at issue by a new claim with two or three kept
  candidates. A detection with one candidate, or a retry of the last
  candidate, needs no entry, because it could not retry anyway. The entry of
  a retry of its last candidate is freed at issue.
* A new claim takes the lowest free entry. When none is free, the oldest
  holding entry is released and taken, ``release_inc`` pulses, and the
  released detection keeps its track. If it is displaced later it leaves.
* Age is the order of reservation. The age order is a triangular matrix of
  120 bits, reset to the order of entry numbers.
* A displaced holder is found by its detection number among the holding
  entries. Numbers are unique within a frame.
* In revision 1 a displaced holder's entry waits like any other until its
  retry issues. A leave of its last candidate frees the entry at issue, and
  a leave that keeps a candidate returns the entry to waiting (section 3.3).
  Until then the entry is not free, and a new claim may release the oldest
  holding entry instead.
* ``readout_start`` and ``clear_start`` free every entry.

A release at issue and a displacement of the same holder at cycle 16 can fall
on one edge. The release takes precedence: the holder lookup ignores the entry
being released, and the holder leaves unassociated.

6. Clear and readout
====================

``clear_start`` starts 256 writes of 0 through port B, one a clock, followed
by ``clear_done``.

``readout_start`` reads address 0 to 255 through port A, one a clock. A valid
word at the check stage (the captured word) raises ``side_request`` with its
association. A word that is invalid, or whose association is granted, is
consumed and written to 0 through port B at the next edge. While a valid word
waits for ``side_grant`` the two reads behind it are dropped and its address
is read again, since the capture register takes the macro output on every
clock. Readout takes 259 clocks from ``readout_start`` to ``readout_done``
with no backpressure, and three more for each refused grant.

7. Protocol models
==================

Two Murphi models check the protocol before and beside the RTL. ``make
model`` builds them with Rumur and runs each one. Every run must end within
five minutes. A negative run of each model must find its counterexample, so
that the checks are seen to fail on a faulty design.

7.1 Message model
-----------------

``model/murphi/claim_messages.m`` describes detections, the claim table, the
retry queue and the output as agents that exchange the messages claim, retry,
win, lose, displace and leave. The table decides a claim in one step. Any
interleaving of arrivals, table steps, queue steps, retries and output steps
is explored, and a message that the receiver's state does not expect is an
error.

Each kept candidate after the first carries a within-limit bit for the retry
limit of revision 1, chosen freely when the detection arrives, except that a
distance of 0 is within half of any gate. The first candidate's bit is never
read, because it can never be a next candidate. The queue step that takes a
displacement makes the holder's entry wait and marks it displaced. When a
marked entry retries a candidate that is not within, it frees the entry and
sends a forced message, which the table answers with a loss without a
compare. A constant selects revision 0, in which every candidate is within.

7.2 Pipeline model
------------------

``model/murphi/claim_pipeline.m`` advances every register of cycles 13 to 17
on one rule, with the claim table, the issue FIFO and bypass, the retry queue
with reservation at issue and release of the oldest holding entry, the output
FIFO with the room rule, and the forwarding of section 3.1. A read of the
address written at the same edge gives no data, and the model fails if the
compare uses it. The ranking output presents a detection or nothing in each
clock, and the output FIFO passes a record on or not, so all timings are
explored. The kept candidates carry the within-limit bit of the message
model, and each entry a displaced flag. A retry of a flagged entry whose
next candidate is not within issues as a leave, frees its entry at issue,
and loses at cycle 16 with its own record.

7.3 Properties
--------------

Both models check the properties below in every state, or at readout.

==============  ==============================================================
Property        Check
==============  ==============================================================
Ownership       A detection holds at most one track and has at most one claim
                in flight. An entry belongs to one detection and keeps a
                candidate. An entry in flight, holding or waiting belongs to a
                detection that is claiming, holding or retrying.
Data            The table (with the pending write) holds the holder's number
                and its distance to that track.
Order           The holder of each track ranks first among all claims on that
                track so far. At readout with no release and no leave at the
                limit, the associations equal the detection-proposing stable
                matching of the kept lists.
Limit           At readout the leaves at the limit number at most the
                detections that left with a next candidate not within.
Exactly once    At readout every detection holds one track or has left once,
                never both. No record is written for a detection not leaving.
Room            The output FIFO never overflows (pipeline model).
Deadlock        The message model never stops before readout. The pipeline
                model never reaches a state in which every step leaves it
                unchanged.
==============  ==============================================================

7.4 Runs
--------

The runs and their results are listed in the table below, from ``make model``
with four threads. Every run ended within the five minutes.

==============================  ================================================  ==========  ===================
Run                             Sizes and inputs                                  States      Result
==============================  ================================================  ==========  ===================
messages                        2 tracks, 4 detections, 2 entries, d2 0 and 1,    3,046,040   pass, 30 s
                                within-limit bits
messages_revision0              As above, d2 0 to 2, every candidate within       7,338,250   pass, 100 s
pipeline_all                    2 tracks, 4 detections, 2 entries, FIFO 2,        4,868,813   pass, 196 s
                                output 6, d2 0 and 1, every kept list and
                                within-limit bit
pipeline_r2                     As above, detections 0 and 3 fixed as in R2,      115,480     pass, 6 s
                                d2 0 to 2
pipeline_r3                     5 detections fixed as in R3                       11,095      pass, 1 s
messages_unordered              Responses to the queue in any order               ---         fails (7.6)
messages_limit_inverted         messages with the limit's outcome inverted        ---         fails (7.6)
pipeline_r2_two_forwards        R2 with two forwarded decisions                   ---         fails (7.6)
pipeline_release_unmasked       pipeline_all with the lookup mask of section 5    ---         fails (7.6)
                                removed
pipeline_limit_keeps_entry      pipeline_all with the entry of a leave kept in    ---         fails (7.6)
                                flight
==============================  ================================================  ==========  ===================

R3 is scaled to the model: one holding and one waiting entry in a two-entry
queue, then three detections that each lose their first claim with a
candidate left. A release is reachable in that run.

7.5 What the models leave out
-----------------------------

The models have two tracks, so a kept list holds at most two candidates, and
only the second candidate can meet the retry limit. Every retry of a
displaced holder is then of its last candidate and frees its entry at issue
in any case, so the models do not show a leave whose entry keeps a third
candidate. The negative run keeps the entry of a leave in flight instead. The within-limit bit is
free for every candidate whose distance is not 0, so the runs cover every
gate and also patterns that no single gate gives. To stay within five
minutes with the bit, the message model and the general pipeline run use two
distances. The revision 0 message run keeps three, and the R2 run three with
the bit. Ties and every order of ranks remain. Four detections and two
entries are the smallest sizes at which a displacement chain, a release and
three claims in flight all occur. The models do not cover the admission
credit, the input buffer of ``tgs_det_in`` and the spacing of section 3.4,
the readout and clear sequences, the DISPLACED counter, detection numbers
beyond the frame, resets, or the 16-entry sizes. These are covered by the
unit test of the RTL and the testbench.

A frame of revision 2 with OFF at 1 is the case in which every candidate is
within the limit. The run ``messages_revision0`` checks that case alone, and
every run with the within-limit bit includes it. The LIMIT register and its
load at the entry to DETECT are not modelled.

7.6 Counterexamples
-------------------

The counterexamples found are listed below with the decision each one fixed.
Each is a test of the testbench.

==============================  ================================================  ====================================
Case                            Sequence                                          Decision
==============================  ================================================  ====================================
Queue update out of claim       Detection 0 on track 0 (d2 1), then detection 1   The queue is updated in the compare
order                           on track 0 (d2 0). The displacement of 0 is       cycle, in claim order
                                applied before its own win.
Write at the read edge          Ranked detections at clocks 0 (track 0, d2 2),    Forward from three earlier decisions
(review case R2)                1 (no candidate), 2 (tracks 0 and 1, d2 0 and 2)  (section 3.1)
                                and 5 (track 0, d2 1). Detection 3 reads at the
                                edge of the write of detection 2.
Release at displacement         Two entries. Ranked detections at clocks 0        The release takes the entry, the
                                (track 0, d2 0), 1 (tracks 1 and 0, d2 1 and 1),  holder leaves (section 5)
                                3 (tracks 1 and 0, d2 0 and 0) and 6 (tracks 0
                                and 1, d2 0 and 0). Detection 3 releases the
                                entry of detection 1 at the edge at which
                                detection 2 displaces 1.
==============================  ================================================  ====================================

The third case was found with the lookup mask removed from the pipeline model.
Without the mask, detection 1 stays waiting on an entry that now belongs to
detection 3, and never leaves. The negative run ``pipeline_release_unmasked``
finds it again with the within-limit bits in, with detections 2 and 3 one
clock earlier.

The negative run ``pipeline_limit_keeps_entry`` keeps the entry of a leave
in flight. It fails on ranked detections at clocks 0 (track 0, d2 1), 1
(tracks 0 and 1, d2 0 and 1, the second not within), 2 (tracks 1 and 0, d2
1 and 1, the second not within) and 3 (track 1, d2 0): detection 3
displaces 2, whose retry issues as a leave while its entry stays in flight.
The entry is therefore freed at the issue of the leave (section 3.3). The negative run ``messages_limit_inverted`` lets a displaced
holder leave when its next candidate is within the limit, and fails the
limit property at readout.

8. Decisions
============

The points below were settled in writing the models and the RTL.

* The plan's issue condition counts claims in flight against free and
  releasable entries. With entries reserved at issue, every claim in flight
  already owns its entry, so the unit asks for one free or holding entry at
  issue. The pipeline model checks that no entry is ever missing.
* A detection with a single kept candidate takes no entry, and an entry is
  freed when its last candidate issues. Entries stay for detections that can
  still retry.
* ``claim_reserved`` counts claims in cycles 13 to 16. A claim in cycle 16
  has decided but its record reaches the output FIFO only at the next edge.
* The decision register drives port B directly, and clearing writes take the
  same port through a multiplexer, since no claim is in flight in CLEAR or
  READOUT.
* Holding entries stay until readout, so a frame with more than 16 detections
  that hold a track and keep a spare candidate releases entries. The result
  of such a frame depends on timing and can differ from the stable matching.
  A frame with RELEASES 0 is compared exactly.
* In revision 1 DISPLACED clears at the entry to DETECT, as RELEASES does,
  rather than on a write as OVERFLOW does. Both are statistics of one frame
  that the tracker reads together after the frame-done record.
* The retry limit compares ``2 * d2`` with the 16-bit gate. This equals
  ``d2 <= gate[15:1]``, so the lowest gate bit takes no part in the decision.
* The limit is decided one clock after the displaced holder's retry issues,
  not in the compare of the displacing claim. Cycle 16 then keeps the timing
  of revision 0, the distance to compare is already in the issue register,
  and the loss is forced through the forwarding registers of cycle 15, so
  that no entry state, table path or compare of the base changes. The leave
  costs a claim slot and an output entry reservation, and the holder's entry
  stays in use until the leave of its last candidate issues.
* Revision 2 turns the limit off in the leave condition alone. Without a
  leave no forced loss and no DISPLACED increment can occur, so the counter,
  the forwarding registers and the displaced flags keep the logic of
  revision 1, and the change fits the spare cells of a metal-only revision.
