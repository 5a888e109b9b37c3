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
entry, and clears it.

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

======================  =====  ===========================================================
Port                    Dir    Use
======================  =====  ===========================================================
``clk``                 in     Core clock
``rst_n``               in     Asynchronous reset, active low
``test_mode``           in     Holds the macro enables off
``clear_start``         in     One clock: clear the table, the queue and the issue FIFO
``readout_start``       in     One clock: clear the queue and read the table out
``clear_done``          out    One clock, after the last of 256 clearing writes
``readout_done``        out    One clock, after address 255 has been cleared
``claim_idle``          out    Registered: no detection in the lanes or the issue FIFO,
                               no claim in flight, no waiting entry
``issue_valid``         in     One clock for each detection entering the lanes (cycle 1)
``detect_credit``       out    Registered: the issue FIFO can take more detections
``rank_valid``          in     Ranked detection at cycle 12, one for every detection
``rank_number[14:0]``   in     Detection number
``rank_count[1:0]``     in     Kept candidates, 0 to 3
``rank_track[2:0]``     in     Packed 3 x 8 bits, kept tracks in order
``rank_d2[2:0]``        in     Packed 3 x 16 bits, their distances
``gate_active[15:0]``   in     Gate of the frame, not used in this revision
``out_free[4:0]``       in     Free entries of the output FIFO (register output)
``claim_reserved[2:0]`` out    Claims in cycles 13 to 16
``claim_rec_valid``     out    Unassociated record from the compare, no handshake
``claim_rec_data[47:0]`` out   The record
``side_request``        out    Unassociated record of a detection with no candidate,
                               or an association during readout
``side_record[47:0]``   out    The record
``side_grant``          in     The side record is written at this edge
``release_inc``         out    One clock for each holding entry released
``queue_used[4:0]``     out    Retry queue entries not free
======================  =====  ===========================================================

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
X wins over H, H has a holding entry        X holds, the entry of H becomes waiting
X wins over H, H has no entry               X holds, H leaves (unassociated record)
X loses and has an entry                    The entry of X becomes waiting
X loses and has no entry                    X leaves (unassociated record)
==========================================  =============================================

A claim produces at most one record, at the decision register, which
``tgs_out`` writes at the next edge without a handshake.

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
  numbered waiting entry retries.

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

7.2 Pipeline model
------------------

``model/murphi/claim_pipeline.m`` advances every register of cycles 13 to 17
on one rule, with the claim table, the issue FIFO and bypass, the retry queue
with reservation at issue and release of the oldest holding entry, the output
FIFO with the room rule, and the forwarding of section 3.1. A read of the
address written at the same edge gives no data, and the model fails if the
compare uses it. The ranking output presents a detection or nothing in each
clock, and the output FIFO passes a record on or not, so all timings are
explored.

7.3 Properties
--------------

Both models check the properties below in every state, or at readout.

==============  ==============================================================
Property        Check
==============  ==============================================================
Ownership       A detection holds at most one track and has at most one claim
                in flight. An entry belongs to one detection and keeps a
                candidate.
Data            The table (with the pending write) holds the holder's number
                and its distance to that track.
Order           The holder of each track ranks first among all claims on that
                track so far. At readout with no release, the associations
                equal the detection-proposing stable matching of the kept lists.
Exactly once    At readout every detection holds one track or has left once,
                never both. No record is written for a detection not leaving.
Room            The output FIFO never overflows (pipeline model).
Deadlock        The message model never stops before readout. The pipeline
                model never reaches a state in which every step leaves it
                unchanged.
==============  ==============================================================

7.4 Runs
--------

The runs and their results are listed in the table below.

==============================  ================================================  ==========  ============
Run                             Sizes and inputs                                  States      Result
==============================  ================================================  ==========  ============
messages                        2 tracks, 4 detections, 2 entries, d2 0 to 2      7,338,250   pass, 68 s
pipeline_all                    2 tracks, 4 detections, 2 entries, FIFO 2,        1,307,167   pass, 31 s
                                output 6, d2 0 and 1, every kept list
pipeline_r2                     As above, detections 0 and 3 fixed as in R2,      47,774      pass, 1 s
                                d2 0 to 2
pipeline_r3                     5 detections fixed as in R3                       500         pass, 1 s
messages_unordered              Responses to the queue in any order               ---         fails (7.6)
pipeline_r2_two_forwards        R2 with two forwarded decisions                   ---         fails (7.6)
==============================  ================================================  ==========  ============

Times are with four threads. R3 is scaled to the model: one holding and one
waiting entry in a two-entry queue, then three detections that each lose their
first claim with a candidate left. A release is reachable in that run.

7.5 What the models leave out
-----------------------------

The models have two tracks, so a kept list holds at most two candidates, and
the general pipeline run uses two distances to stay within five minutes.
Ties and every order of ranks remain. Four detections and two entries are the
smallest sizes at which a displacement chain, a release and three claims in
flight all occur. The models do not cover the admission credit, the readout
and clear sequences, detection numbers beyond the frame, resets, or the
16-entry sizes. These are covered by the unit test of the RTL.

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
detection 3, and never leaves.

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
