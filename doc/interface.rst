.. ============================================================================
.. interface.rst: ports, packets, records and registers of tgs
.. ============================================================================

=====================================
TGS Interface Specification
=====================================

1. Overview
===========

The track-gated detection selector (``tgs``) sits between the CFAR detection
engine and the tracker CPU. Between frames the tracker loads predicted tracks.
During a frame the detection engine sends detections, and the block answers
with unassociated detections as they are decided. At the end of the frame it
sends the association of every claimed track, followed by a frame-done record.

Everything that can be seen at the ports is defined here. Internal structure,
timing and floorplan are in the plan.

The block is delivered in three revisions. Revision 0 is the base. Revision 1
limits the retry of a displaced detection and adds the DISPLACED register
(section 11). Revision 2 adds the LIMIT register, whose OFF bit turns that
limit off for a frame (section 12). Every other rule of this specification
holds for all three.

2. Ports
========

All three streams use valid/ready handshakes. A word transfers on a rising
edge of its clock at which both valid and ready are 1. Once valid is 1 the
sender must hold the word until it transfers. The block holds ``out_valid``
and ``out_data`` likewise. Ready may rise and fall without a transfer.

The ports are listed in the table below.

========================  =====  ========  =====  ==========================================
Port                      Dir    Clock     Edge   Use
========================  =====  ========  =====  ==========================================
``clk_core``              in     ---       west   Core clock, 150 MHz
``rst_core_n``            in     async     west   Core reset, active low
``det_valid``             in     clk_core  west   Detection stream valid
``det_ready``             out    clk_core  west   Detection stream ready
``det_data[63:0]``        in     clk_core  west   Detection or configuration packet
``clk_trk``               in     ---       south  Load clock, 100 MHz, asynchronous
``rst_trk_n``             in     async     south  Load reset, active low
``trk_valid``             in     clk_trk   south  Prediction load valid
``trk_ready``             out    clk_trk   south  Prediction load ready
``trk_data[111:0]``       in     clk_trk   south  Predicted track
``out_valid``             out    clk_core  east   Output stream valid
``out_ready``             in     clk_core  east   Output stream ready
``out_data[47:0]``        out    clk_core  east   Output record
``scan_en``               in     ---       south  Scan shift enable
``test_mode``             in     ---       south  Test mode
``scan_in[7:0]``          in     shift     south  Scan chain inputs
``scan_out[7:0]``         out    shift     south  Scan chain outputs
========================  =====  ========  =====  ==========================================

In functional operation ``scan_en`` and ``test_mode`` must be 0. Scan
chains 0 to 6 shift on ``clk_core`` and chain 7 on ``clk_trk``. Each clock
may run at any frequency up to its rated one, at any ratio to the other, and
both run continuously in functional operation.

3. Number formats
=================

Range, Doppler and azimuth are given in the units of the detection engine's
bins. The formats below are shared by detections and predictions.

==============  =====  =====================  ===========================================
Quantity        Bits   Format                 Note
==============  =====  =====================  ===========================================
Range           11     unsigned               0 to 2047
Doppler         10     unsigned, modulo 1024  Periodic: 1023 and 0 are neighbours
Azimuth         10     two's complement       -512 to 511
Factor R[i][j]  9      two's complement       6 fraction bits (-4.0 to 3.984)
Distance d2     16     unsigned               8 fraction bits, saturates at 0xFFFF
Gate            16     unsigned               8 fraction bits, same scale as d2
==============  =====  =====================  ===========================================

3.1 Residual and distance
-------------------------

For a detection D and a predicted track T the residual is

* ``e0 = D.range - T.range`` (12 bits signed),
* ``e1 = D.doppler - T.doppler`` taken modulo 1024 into -512 to 511,
* ``e2 = D.azimuth - T.azimuth`` (11 bits signed).

The track carries the upper-triangular factor R of the inverse innovation
covariance, with R^T R = S^-1. The block computes, exactly in integers,

* ``y0 = R00 e0 + R01 e1 + R02 e2``
* ``y1 = R11 e1 + R12 e2``
* ``y2 = R22 e2``

in units of 1/64, and then ``d2 = min(floor((y0^2 + y1^2 + y2^2) / 16), 65535)``.
This is e^T S^-1 e with 8 fraction bits. The tracker must supply R, not the
lower-triangular factor of the other convention. A detection passes the gate of
a track when ``d2 <= gate``.

3.2 Grid cells
--------------

The coarse grid has 32 range cells and 32 Doppler cells. A position lies in
range cell ``rc = range[10:6]`` and Doppler cell ``dc = doppler[9:5]``. The
cell is held in bank ``2 * rc[0] + dc[0]`` at address ``{rc[4:1], dc[4:1]}``.
Each cell has three slots, numbered 0 to 2.

4. Prediction load (``trk_data``)
=================================

Each word on the load stream carries one predicted track. The fields are
listed in the table below.

============  ========  =================================================
Field         Bits      Meaning
============  ========  =================================================
range         10:0      Predicted range
doppler       20:11     Predicted Doppler
azimuth       30:21     Predicted azimuth
R00           39:31     Factor, row 0 column 0
R01           48:40     Factor, row 0 column 1
R02           57:49     Factor, row 0 column 2
R11           66:58     Factor, row 1 column 1
R12           75:67     Factor, row 1 column 2
R22           84:76     Factor, row 2 column 2
track         92:85     Track number, 0 to 255
state         94:93     Track state, 1 to 3; 0 means the word carries no track
last          95        Last word of the load
reserved      111:96    Ignored
============  ========  =================================================

A load is a sequence of words of which only the final one has ``last`` set.
An empty load is one word with ``last`` set and ``state`` 0. A track number
must appear at most once in a load; the outcome of a repeated number is not
defined.

Words are accepted whenever ``trk_ready`` is 1, also outside the LOAD phase,
up to 10 words (the input register, the 8 words of the load FIFO and the
word that waits for binning at its output). They are binned only in LOAD, in
arrival order.

4.1 Binning
-----------

A track is stored in the lowest-numbered empty slot of its cell. Consecutive
tracks of one cell see each other's slots, so the order of storage is the
order of arrival. A track whose cell already holds three tracks is not
stored. It increments the OVERFLOW register and sends a cell overflow record
with its track number.

When the word with ``last`` set has been binned, the block enters DETECT.

5. Detection stream (``det_data``)
==================================

Bits 63:62 of each packet give its kind. The kinds are listed in the table
below.

========  ===============  ===================================================
[63:62]   Kind             Fields
========  ===============  ===================================================
00        Detection        range [10:0], doppler [20:11], azimuth [30:21]
01        Register write   address [39:32], data [31:0]
10        Register read    address [39:32]
11        Frame end        none
========  ===============  ===================================================

Bits not named are ignored. Register writes and reads are accepted in every
phase and act in stream order. A detection or a frame end waits at the head
of the stream (``det_ready`` is 0, from one clock later when it directly
follows a frame end) outside DETECT, and holds back the packets
behind it. A register read also waits while the output FIFO has no room for
its reply (section 7.3). A read needed before a frame's detections are taken
(the previous frame's counters, or STATUS after a load reset) must reach the
stream ahead of that frame's first detection.

Detections are numbered from 0 at the start of each DETECT phase, in the order
accepted, modulo 32768. A frame must carry at most 32768 detections.

6. Output stream (``out_data``)
===============================

Bits 47:45 of each record give its kind. Bits not named are 0. The kinds are
listed in the table below.

========  =====================  ===========================================================
[47:45]   Kind                   Fields
========  =====================  ===========================================================
000       Association            detection [44:30], track [29:22], d2 [15:0]
001       Unassociated           detection [44:30]
010       Status reply           address [39:32], data [31:0]
011       Cell overflow          track [29:22]
100       Frame done             detections in the frame [44:30], frame number [15:0]
========  =====================  ===========================================================

The frame number in a frame-done record is the FRAME register's value before
it increments, so the first frame after reset is frame 0. The detection count
is modulo 32768.

6.1 Order of records
--------------------

Associations leave during READOUT in increasing track order, and the
frame-done record follows the last of them. Every record caused by a frame's
detections leaves before that frame's first association. Cell overflow
records of a load leave before the frame-done record of the frame that the
load is for. Status replies leave in the order of their reads. Apart from
these rules, the order of records is free, and a checker must compare the
records of one frame as a set.

7. Frame operation
==================

7.1 Phases
----------

The block runs through the phases below. The STATUS register shows the
current one.

=========  ====  ==========================================================
Phase      Code  Action
=========  ====  ==========================================================
CLEAR      0     After core reset: clears the grid and the claim table, 256 clocks
LOAD       1     Bins predictions until the word with ``last`` set
DETECT     2     Gates detections and claims tracks, until a frame end
DRAIN      3     Waits for every detection in the lanes and every retry
READOUT    4     Sends associations, clears the claim table and the grid, 256 clocks or more
=========  ====  ==========================================================

After READOUT the block sends the frame-done record, increments FRAME and
enters LOAD for the next frame. ``det_ready`` and ``trk_ready`` are 0 during
CLEAR. A STATUS read directly behind a frame end may return DETECT or DRAIN.

7.2 Association rule
--------------------

For each detection the block takes the candidate tracks in the 2 x 2 cells
nearest it. Along the range axis these are the detection's cell and the
neighbour on the side of its position within the cell (``range[5]`` 1: the
cell above, 0: the cell below). Doppler is the same with ``doppler[4]``, and
wraps modulo 32 cells. Cells beyond either end of the range axis hold no
candidates. Up to 12 candidates pass the gate, and the detection keeps the
three with the smallest d2, in increasing d2. Equal d2 are ordered by
candidate index ``3 * bank + slot``.

A detection claims its first kept candidate. The claim table holds, for each
track, the detection that currently claims it, and the distance. A claim by
detection X on track T held by detection H succeeds when X ranks before H:
``d2(X) < d2(H)``, or equal distances and X has the lower detection number. A
succeeding claim displaces H, which retries its next kept candidate. A failing
claim retries X's own next candidate. A detection whose kept candidates are
all used leaves with an unassociated record, and so does a detection that
passes no gate.

While the retry queue never runs short (section 7.4), the associations of a
frame are therefore the detection-proposing stable matching of the kept
candidate lists, whatever the order of processing. This is what the reference
model computes for revision 0. It does not hold for revision 1, whose result
can depend on the order of processing (section 11.4), nor for a frame of
revision 2 with OFF at 0.

7.3 Output room
---------------

The output FIFO holds 16 records. Each claim in flight reserves one entry,
because its outcome can produce one unassociated record. A record from any
other source (a detection that passes no gate, a status reply, a cell overflow,
an association during READOUT, a frame-done record) is written only while the
free entries exceed the reserved ones by at least two. A claim issues under the
same condition. No record is ever lost, and backpressure on ``out_ready``
stops the detection stream instead. A leave at the retry limit of revision 1
issues as a claim (section 11.1), so it reserves its entry in the same way
and the rule is the same in every revision.

7.4 Retry queue
---------------

Sixteen entries keep the remaining candidates of detections. A new claim
needs an entry when its detection keeps two or three candidates. An entry is
holding while its detection holds a claim, and waiting while its detection
must retry. When a new claim needs an entry and none is free, the oldest
holding entry is released, age being the order of reservation. Its detection
keeps its claim, but if it is displaced later it leaves unassociated without
a retry. With every entry waiting, the new claim waits while the waiting
entries retry. The RELEASES register
counts these releases in the current frame. A frame with RELEASES 0 has the
association result of section 7.2.

New detections have priority at the claim table. A retry uses a clock with no
new claim ready.

7.5 Gate
--------

A write to GATE takes effect at the next entry to DETECT. Every detection of
a frame, and every retry, is therefore judged with one gate value, and a gate
written during a frame, or after its frame end, applies from the next frame.
A read of GATE returns the last value written. A GATE write, or a RELEASES
or DISPLACED read, that the block takes in the clock in which it enters
DETECT can act before or after the entry (the order is free). The write then
applies to the frame being entered or to the one after it, and the read
returns the previous frame's count or 0.

7.6 Claim latency
-----------------

The claim latency is the number of ``clk_core`` cycles from the rising edge
at which a detection is accepted (``det_valid`` and ``det_ready`` both 1) to
the rising edge at which the claim table writes that detection's claim. It is
defined for a detection alone in the pipeline, with ``out_ready`` at 1 and no
entry of the retry queue waiting. The claim latency is at most 18 cycles, and
the claim pipeline gives 17.

At the ports the write is seen through a holder that the claim displaces and
that has no candidate left. The holder's unassociated record enters the
output FIFO at the edge of the write and, with the FIFO empty, transfers two
edges later with ``out_ready`` at 1.

8. Conflicts on one resource
============================

The cases where requests meet are listed below with their outcome.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Two detections claim one track in consecutive       The table sees them in issue order with forwarding. The
clocks                                              one that ranks first holds the track, the other retries
                                                    (in revision 1 a displaced holder may leave, section 11.1).
A retry and a new claim on one track                Issue order decides which claim is compared first; the final
                                                    holder is the one that ranks first either way. In revision 1
                                                    the order can also decide whether a displaced holder retries
                                                    at all (section 11.4).
A track loaded into a full cell                     Not stored; OVERFLOW increments; a cell overflow record leaves
Configuration write during a frame                  Acts in stream order; GATE and LIMIT take effect at the next DETECT
GATE write, RELEASES or DISPLACED read in the       Order free (section 7.5)
clock of the entry to DETECT
LIMIT write, RELEASES or DISPLACED read near the    Fixed by the clock of the packet (revision 2, section 12.3)
entry to DETECT in revision 2
Consecutive tracks in one cell                      The second sees the first's slot and takes the next one
Register read while the output is full              The read waits at the head of the stream until there is room
Register write to a read-only or unused address     Ignored
Register read of an unused address                  Reply with data 0
==================================================  ============================================================

9. Registers
============

Addresses are 8 bits and data 32 bits. Unlisted bits read 0. The registers
are listed in the table below.

=======  ===========  ======  =======  ===============================================
Address  Name         Access  Reset    Fields
=======  ===========  ======  =======  ===============================================
0x00     LANES        RO      12       [4:0] gate lane count L
0x01     GATE         RW      0x0C00   [15:0] gate, 8 fraction bits (12.0)
0x02     STATUS       RO      0        [2:0] phase, [8:4] retry queue entries in use
0x03     FRAME        RO      0        [15:0] frames completed, modulo 65536
0x04     OVERFLOW     RW      0        [7:0] tracks not stored, saturating; a write clears it
0x05     RELEASES     RO      0        [15:0] holding entries released this frame, saturating
0x06     DISPLACED    RO      0        [7:0] displaced detections that left at the retry
                                       limit this frame, saturating (revision 1)
0x07     LIMIT        RW      0        [0] OFF, 1 turns the retry limit off from the next
                                       entry to DETECT (revision 2)
=======  ===========  ======  =======  ===============================================

RELEASES and DISPLACED clear at the entry to DETECT. A write to OVERFLOW in
the same clock as an increment leaves it at 1, so no overflow is lost. In
revision 0 address 0x06 is unused and reads 0. In revisions 0 and 1 address
0x07 is unused: it reads 0 and a write to it is ignored. A read of LIMIT
returns the last value written to bit 0, and its other bits read 0.

10. Resets
==========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock. Each reset must be held for at least 8 cycles
of ``clk_trk`` and 12 cycles of ``clk_core`` (80 ns at the nominal clocks),
with both clocks running, so that the flush handshake of the load FIFO can
complete. Both resets together return the whole block to its reset state.

10.1 Core reset alone
---------------------

``rst_core_n`` returns every register of the core domain to its reset value
and restarts the block in CLEAR. Records in flight are lost, and ``out_valid``
and ``det_ready`` are 0 from the assertion on. The detection engine may
withdraw a word offered while ``rst_core_n`` is asserted, and the block
takes none before CLEAR ends. The load FIFO is flushed: the load side drops
``trk_ready`` within 4 clocks of ``clk_trk`` and discards every word it
holds. The tracker must restart its load from the first word once
``trk_ready`` is 1 again.

10.2 Load reset alone
---------------------

``rst_trk_n`` drops ``trk_ready`` at once and discards every word in the load
FIFO. If the core is in LOAD, it discards the load in progress: it clears the
grid (CLEAR, 256 clocks) and waits for the whole load again. In any other
phase the core is not affected. ``trk_ready`` stays 0 until both sides are
out of reset and agree that the FIFO is empty. The tracker must restart its
load from the first word. A load whose last word was taken may already be
binned. It stands when STATUS shows DETECT or a later phase, or FRAME has
passed its frame, and otherwise it was discarded and is sent again. Cell
overflow records already sent for the discarded load, and their OVERFLOW
increments, stand, so the reload repeats them.

10.3 Test mode
--------------

With ``test_mode`` 1 the reset synchronizers are bypassed and the reset pins
act directly. The SRAMs are disabled.

11. Revision 1
==============

11.1 Retry limit
----------------

In revision 1 a detection H that is displaced from its track (section 7.2)
while it keeps a holding entry in the retry queue (section 7.4) retries its
next kept candidate only if that candidate's distance d2 meets
``2 * d2 <= gate``. The gate is the frame's active gate (section 7.5). The
compare is exact in integers and is therefore the same as
``d2 <= floor(gate / 2)``: an odd gate 2k + 1 limits like the even gate 2k,
and a distance of k + 1 leaves under both. When the compare fails, H leaves
at its retry (section 11.2) with an unassociated record, its entry is
freed, and DISPLACED increments.

No other retry is limited. The outcomes of the two revisions are compared in
the table below, where d2 is the distance of the detection's next kept
candidate. A displaced holder has no entry when it holds its last or only
candidate, or when its entry was released.

=========================================  ======================  ==============================
Case                                       Revision 0              Revision 1
=========================================  ======================  ==============================
Displaced, entry held, ``2 * d2 <= gate``  Retries next candidate  Retries next candidate
Displaced, entry held, ``2 * d2 > gate``   Retries next candidate  Leaves, DISPLACED increments
Displaced, no entry                        Leaves                  Leaves, DISPLACED unchanged
Lost its own claim, a candidate left       Retries next candidate  Retries next candidate,
                                                                   whatever its distance
=========================================  ======================  ==============================

A detection that passed the limit and retries is a waiting entry like any
other. If it loses that retry it goes on to its next candidate without a
limit. If it wins and is displaced again, the limit applies again to its
next candidate.

11.2 Timing of a leave
----------------------

The displacement of H is handled as in revision 0: its entry becomes
waiting. The limit is applied when that entry is selected for its retry,
which happens as for any waiting entry (section 7.4), in a clock with no new
claim ready and under the output room rule (section 7.3). A retry that fails
the limit issues as a claim that is forced to lose, a leave. It does not
change the claim table, so it neither changes a holder nor displaces one.
When it is the retry of H's last candidate, H's entry is freed at that issue
as for any such retry, and the claim produces H's unassociated record in the
output entry that it reserved. When H still keeps a further candidate, the
forced loss returns H's entry to waiting, and that candidate, which lies at
least as far, leaves the same way at H's next retry. H then makes two claims
before it leaves, and is counted once.

A leave at the limit therefore has the consequences listed below.

* It takes one claim slot for each candidate that H still keeps. Its record
  enters the output FIFO four edges after the last leave issues, and so at the earliest eight edges after the
  displacing claim issues, four later than the record of a displaced holder
  with no entry.
* DRAIN waits for it like any retry, so the record leaves before the
  associations of the frame, as section 6.1 requires.
* Until the leave issues, H's entry is in use and counts in STATUS. A new
  claim that needs an entry in that time may find none free and release the
  oldest holding entry, as in revision 0, and RELEASES counts it.

Every detection of a frame still leaves exactly once or holds one track, and
the record rules of sections 6.1 and 7.3 hold unchanged.

11.3 DISPLACED register
-----------------------

DISPLACED (section 9) counts the leaves at the retry limit in the current
frame and stays at 255 once it gets there. It counts per frame like
RELEASES, so the tracker reads both after the frame-done record without a
clearing write, and a count that depends on claim timing affects only its own
frame. It clears at the entry to DETECT, where no claim is in flight, and a
core reset sets it to 0. A read returns the normal status reply. A write is
ignored. The value is final once the frame-done record has left, until the
next entry to DETECT.

DISPLACED is an 8-bit counter in the register unit. The claim unit loads a
one-clock increment together with the decision of the leave, and the
register unit counts it at the next edge, so a leave that issues at edge t
is counted at edge t + 4.

11.4 Order of processing
------------------------

In revision 1 the result of a frame can depend on the order in which the
claim table sees the claims. As an example, three detections at one position
keep tracks A, B and C at distances 0, 4.0 and 9.0 under a gate of 14.0. In
arrival order the second and third detections lose A, the second takes B,
and the third loses B and retries C, which it takes. If the third
detection's retry of B comes before the second's, the third holds B, is
displaced from it by the second (equal distance, lower number), and leaves
at its next retry, because 9.0 exceeds half the gate. The order of retries depends on the
clocks between detections, on register packets between them, on output
backpressure and on which queue entries are free.

The reference result of revision 1 takes the detections one at a time in
arrival order. The first claim of each detection and every retry that it
causes in turn, its cascade of s claims, are finished before the next
detection claims. A leave at the limit is a retry and counts in s, once for
each candidate that the holder still keeps. The block gives this result when all of the conditions
below hold from the first detection of a frame to its frame end.

* ``out_ready`` is 1.
* No register packet is accepted between the first and the last detection of
  the frame. A register packet can hold the detection behind it in the input
  (a read waits a clock after a write, and longer for output room).
* Each detection is accepted at least 12/L clocks after the detection before
  it, so that no detection waits in the input.
* Each detection is accepted at least 4s - 2 clocks after every earlier
  detection of the frame whose cascade has s of 2 or more claims. If the
  frame has more than 16 detections with a gated candidate, so that an entry
  can be released, it is accepted at least 4s + 1 clocks after every earlier
  detection with a gated candidate.

A detection that passes no gate has s = 0. A cascade is one claim when that
claim causes no retry: it wins a free track, displaces a holder with no
entry, or loses with no candidate left. A leave neither reads nor writes the
claim table. A frame of at most 16 claiming detections, in which every
cascade is one claim or one claim followed by a leave, therefore gives the
reference result at any rate, under any backpressure and with register
packets anywhere. A cascade has at most 33 claims (the first claim and two
retries for each of the 16 entries, leaves included), so a spacing of 133
clocks covers every frame. The reference
model gives s for each detection. The spacings keep one clock beyond the
claim pipeline's own need, which is derived in the claim unit specification,
section 3.4.

11.5 Checks in dense traffic
----------------------------

A frame of revision 1 is compared record for record when it meets the
spacing of section 11.4, when every order of claims gives one result, or when
the limit cannot act in any order. The limit cannot act when no detection
keeps a candidate with ``2 * d2 > gate`` right after a candidate on which
another detection ranks before it. Such a frame has the result of revision 0
and a DISPLACED of 0.

Every other frame is checked by the properties listed below. A RELEASES
value of 0 does not make such a frame exact in revision 1.

* Each detection leaves exactly once, as one association or one unassociated
  record.
* Each track has at most one association, and associations leave in
  increasing track order.
* Each association is one of its detection's kept candidates, with that
  distance, so it lies within the gate.
* Every candidate that a detection tried before the one it holds, and the
  first candidate of a detection that left unassociated, is held at the end
  by a detection that ranks before it.
* DISPLACED is at most the number of unassociated detections that kept a
  second or third candidate with ``2 * d2 > gate``, up to 255.
* Inside the block, DISPLACED equals the number of leaves at the limit in
  the frame, up to 255. An assertion on the claim unit can check this
  against its own decisions.

12. Revision 2
==============

12.1 LIMIT register
-------------------

Revision 2 adds the register LIMIT at address 0x07 (section 9). Its bit 0,
OFF, selects for each frame whether the retry limit of revision 1 acts. A
write to LIMIT takes effect at the next entry to DETECT, as a GATE write does
(section 7.5), and the frame keeps the value that it took at its entry until
its end. This value is the frame's active OFF. A read of LIMIT returns the
last value written, also while the frame runs with another value.

A core reset sets LIMIT and the active OFF to 0, so the first frame after
``rst_core_n`` runs with the limit of revision 1. A load reset alone
(section 10.2) leaves both unchanged.

12.2 Frames with OFF at 1
-------------------------

While the frame's active OFF is 1, no retry is limited. Every displaced
holder that keeps an entry retries its next kept candidate as in revision 0,
no leave at the limit occurs, and DISPLACED does not count in that frame.
The claims and records of the frame are then those of revision 0, releases
of entries included. With the active OFF at 0 the frame is a frame of
revision 1, and section 11 holds for it unchanged.

The outcomes of a displaced holder are compared in the table below, where d2
is the distance of its next kept candidate.

=========================================  ==============================  ======================
Case                                       Revision 2, OFF 0               Revision 2, OFF 1
=========================================  ==============================  ======================
Displaced, entry held, ``2 * d2 <= gate``  Retries next candidate          Retries next candidate
Displaced, entry held, ``2 * d2 > gate``   Leaves, DISPLACED increments    Retries next candidate
Displaced, no entry                        Leaves, DISPLACED unchanged     Leaves
=========================================  ==============================  ======================

DISPLACED clears at the entry to DETECT in either case, so in a frame with
OFF at 1 it reads 0 from the clear edge of section 12.3 until the next entry
to DETECT. RELEASES counts as in every revision.

12.3 Timing at the entry to DETECT
----------------------------------

The rules below fix, clock by clock, which frame a LIMIT write reaches and
which frame's count a counter read returns. Edges are rising edges of
``clk_core``, and E is the edge at which the phase becomes DETECT (a STATUS
read sent at edge E or later, under the conditions below, returns phase 2).

* At edge E + 1 the frame takes its active OFF from the value written
  before that edge, and RELEASES and DISPLACED clear.
* A register write that transfers at edge a while the input holds no other
  packet is stored at edge a + 2.
* A register read that transfers at edge a while the input holds no other
  packet, when no register write transferred at edge a - 1 and the output
  FIFO has room, returns the register values held after edge a. Its reply
  enters the output FIFO at edge a + 1. After a register write at edge a - 1
  the read waits one clock and returns the values held after edge a + 1.

A LIMIT write that transfers at edge a therefore applies to the frame that
enters DETECT at edge E when ``a <= E - 2``, and to the frame after it when
``a >= E - 1``. A write at E - 1 is stored at E + 1 itself, and the frame
takes the value that LIMIT held before it. A DISPLACED or RELEASES read
returns the count of the frame before (0 after a core reset) when it
transfers at ``a <= E``, or at ``a <= E - 1`` when a register write
transferred at edge a - 1, and the new frame's count otherwise. In the clocks around
the entry no claim is in flight and no record competes with the reply, so
with ``out_ready`` at 1 these rules hold for every packet that is sent alone.

Edge E can be seen at the ports. A first detection of the frame that
transfers at an edge d no later than E waits at the head of the input.
``det_ready`` falls at edge d and rises at edge E + 1, and the detection is
issued at E + 1 as detection 0. The packet behind it transfers at edge E + 2
at the earliest, so it always acts in the new frame. When the detection
directly follows a frame end, ``det_ready`` falls one edge later, at d + 1,
and a packet that transfers at d + 1 waits behind the detection and acts in
the new frame too. A detection that
transfers after E does not wait, and ``det_ready`` stays 1. A LIMIT write
sent at edge a and followed by the first detection at edge a + 1 thus
applies to the frame when ``det_ready`` rises at edge a + 3 or later. It
applies to the next frame when ``det_ready`` rises at edge a + 2, or does
not fall at edge a + 1.

In revision 2 these rules replace the free order of section 7.5 for LIMIT
writes and for RELEASES and DISPLACED reads. A GATE write in the clock of the
entry keeps the free order.

12.4 What OFF at 1 does not make order-free
-------------------------------------------

A frame with OFF at 1 has the behaviour of revision 0, not the order-free
reference result. Its associations are the detection-proposing stable
matching of section 7.2 only while no entry of the retry queue is released.
As an example, detections 0 to 16 each keep two gated candidates on tracks
that no other detection of them claims, so each holds its first track and
keeps a holding entry. Detection 16 is the seventeenth to claim, finds no
free entry and releases the entry of detection 0. Detection 17 then
displaces detection 0 from its first track. Detection 0 has no entry and
leaves unassociated, while the stable matching gives it its second track.
RELEASES reads 1 for that frame.

A frame with OFF at 1 is therefore checked as a frame of revision 0. It is
compared record for record with the stable matching when at most 16 of its
detections claim a track, or when RELEASES reads 0 after its frame-done
record. Every other such frame is checked by the properties of section
11.5, with DISPLACED equal to 0. The spacing rules of section 11.4 do not
apply to it, because without the limit the order of claims changes the
result only through releases.

A frame with OFF at 0 keeps the order dependence of revision 1 (section
11.4), and OFF changes nothing within a frame, so a frame's result never
depends on a LIMIT write that the block takes during that frame.
