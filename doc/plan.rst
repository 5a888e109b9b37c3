.. ============================================================================
.. plan.rst: block specification, floorplan and clocking of tgs
.. ============================================================================

==============================================
Track-Gated Detection Selector Specification
==============================================

1. Design
=========

The track-gated detection selector (``tgs``) associates radar detections with
predicted tracks. It sits between the CFAR detection engine and the tracker
CPU of a 77 GHz automotive radar, and runs at 150 MHz on IHP SG13G2.

Between frames the tracker loads up to 256 predicted tracks. Each track is
binned into a 32 x 32 coarse range-Doppler grid with three slots a cell, and
the grid is held in four banks interleaved by range and Doppler parity. During
a frame each detection reads the 2 x 2 cells nearest to it, one cell from each
bank, which gives 12 candidate tracks. Gate lanes compute the squared
Mahalanobis distance to each candidate, and the three nearest candidates that
pass the gate are kept in distance order. The detection then claims its
nearest candidate in a claim table, which holds the nearest detection so far
for each track. A closer detection displaces the holder, and the holder
retries its next candidate from a 16-entry retry queue or leaves
unassociated. At the end of the frame the claim table is read out as the list
of associations.

The block is one flat level (top module ``tgs``) with 21 SRAM macros and about
85,000 synthesized cells at the lane count L = 12. There is no hardened
partition, so the static IR-drop limit of 2.5% is not shared between levels.
The top parameter ``GATE_LANES`` sets L to 12 or 6. L = 12 is the top of the
range and its first synthesis gave 83,699 cells, well below the 105,000 that
were estimated, so the block is built with L = 12 and L = 6 was not
synthesized (section 11.1).

Everything that can be seen at the ports is defined in the TGS Interface
Specification. The signals between units are fixed in the TGS Unit Boundaries
note, and the claim unit has a specification of its own.

The RTL is frozen at commit cd9cc26, where the base revision passed the whole
sign-off. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit message.

2. Interfaces
=============

The block has three valid/ready streams, two clocks with their resets, and
the scan ports. The table below gives each group's pin count, clock, die edge
and external delay budget, which applies to inputs and outputs alike.

================================  ====  ========  ==================================  ====================
Group                             Pins  Clock     Edge                                Budget
================================  ====  ========  ==================================  ====================
Detection and configuration       66    clk_core  West, at the tile 1 and 2 mouths    3.0 ns
``clk_core``, ``rst_core_n``      2     clk_core  West                                3.0 ns (reset)
Prediction load                   114   clk_trk   South, under the control region     5.0 ns
``clk_trk``, ``rst_trk_n``        2     clk_trk   South                               5.0 ns (reset)
Association output                50    clk_core  East, below the notch               2.7 ns
Test                              18    both      South, west of the load pins        2.0 ns, 10 ns shift
================================  ====  ========  ==================================  ====================

The 252 pins sit on the west, south and east edges. No pin is placed on the
north edge or on the two notch edges.

The stream ports are registered at the block edge. ``det_ready``,
``trk_ready``, ``out_valid`` and ``out_data`` are register outputs, and
``det_data`` and ``trk_data`` go straight into input registers. The detection
input holds two entries behind its registered ready, so the stream can move a
word every clock. After the
external budget and the setup uncertainty, 3.47 ns of the clk_core cycle
remain inside the block for the detection ports, 3.77 ns for the output ports
and 4.7 ns of the clk_trk cycle for the load ports.

3. Clocks and modes
===================

The two clocks are asynchronous to each other. Their periods and
uncertainties are given in the table below.

==========  ===================  ===============  =================  ================
Clock       Functional           Scan shift       Setup uncertainty  Hold uncertainty
==========  ===================  ===============  =================  ================
clk_core    6.666 ns (150 MHz)   40 ns (25 MHz)   200 ps             50 ps
clk_trk     10.0 ns (100 MHz)    40 ns (25 MHz)   300 ps             50 ps
==========  ===================  ===============  =================  ================

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift``, ``test_mode`` is 1, both clocks run at
25 MHz from their ports and ``scan_en`` is a timed input, 1 while shifting
and 0 for each capture pulse. Setup is timed at the slow corner (1.08 V, 125 C) and hold
at the slow and fast corners, with 5% derates on cells and nets, early and
late. The kit's fast view of the SRAM macros is characterised at 1.32 V and
-55 C, and that of the standard cells at 1.32 V and -40 C. Power is
estimated at the typical corner (1.20 V, 25 C).

The clk_trk domain holds only the load input register and the write side of
the load FIFO, which keeps 8 words of the 96 bits that a load word uses. All
other registers are on clk_core. The FIFO pointers are Gray-coded and cross
through two-flop synchronizers (``tgs_sync``), and the stored words cross as
data qualified by the pointers. Each crossing path is bounded by a maximum
delay of 6.666 ns, the shorter period, in place of a false path.

Full scan uses ``sg13g2_sdfrbp_1`` flip-flops in eight chains. Chains 0 to 6
are on clk_core and chain 7 on clk_trk, so no chain crosses between the
clocks. Clock gates are ``sg13g2_slgcp_1`` cells inside ``tgs_clock_gate``,
with the test enable driven by ``scan_en``. The SRAM enables are held off
while ``test_mode`` is 1.

4. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``tgs_reset_sync``) in its own domain. With ``test_mode`` at 1
the synchronizers are bypassed and the reset pins act directly. No port
accepts a transfer while the logic behind it is in reset. The effect of each
reset is summarised in the table below, and section 10 of the TGS Interface
Specification gives the outcome at the ports.

===================  ===========================================  ==================================================
Reset                Core domain                                  Load domain and ports
===================  ===========================================  ==================================================
``rst_core_n``       Every register to its reset value. CLEAR     ``det_ready`` and ``out_valid`` are 0 from the
alone                (256 clocks) runs after the release.         assertion. The load side sees the acknowledge,
                                                                  drops ``trk_ready`` within 4 clk_trk cycles and
                                                                  discards its words.
``rst_trk_n``        In LOAD the load in progress is discarded    ``trk_ready`` is 0 from the assertion. The input
alone                and the grid cleared (CLEAR). Otherwise      register and the FIFO are emptied through the
                     the core is not affected.                    flush handshake.
Both                 Whole block in its reset state, then CLEAR.  ``trk_ready`` and ``det_ready`` rise after CLEAR.
===================  ===========================================  ==================================================

4.1 Load FIFO flush
-------------------

The write pointer of the load FIFO is cleared only after the core has stopped
reading and acknowledged, and never directly by ``rst_trk_n``. A pointer
cleared at once by the reset could reach the core through its synchronizer
ahead of the flush request. The core would then see a FIFO that is not empty
(write pointer 0 against a read pointer of 3, for example) and bin stale
words as predictions.

The handshake runs in four steps:

1. ``rst_trk_n`` clears ``trk_ready`` and the input register's valid bit at
   once and sets a flush request, a clk_trk register that goes to the core
   through a synchronizer.
2. The core, on seeing the request or while in its own reset, stops reading,
   sets its read pointer to 0 and raises an acknowledge. The acknowledge is a
   clk_core register that the core reset sets asynchronously.
3. The load side, on seeing the acknowledge, clears its write pointer.
4. Once ``rst_trk_n`` is released and the write pointer is 0, the request
   drops. The core drops the acknowledge when the request has dropped and the
   synchronized write pointer is 0, which is its read pointer while it is
   stopped. The load side raises ``trk_ready`` once the acknowledge has
   dropped.

A core reset alone raises the acknowledge at once, so the load side stops
accepting and flushes in the same way. The core also holds the acknowledge
while the phase is CLEAR, so ``trk_ready`` stays 0 until the grid is clear.
The core signals ``load_flush`` to frame control when it sees a request, and
in LOAD the frame returns to CLEAR. CLEAR starts its sequencers only once
binning has no write in flight.

4.2 Minimum reset length
------------------------

Each reset must be held for at least 8 clk_trk cycles and at least 12
clk_core cycles (80 ns at the nominal clocks), with both clocks running. This
length covers the round trip of the flush handshake, counted in the table
below. A level
that changes between edges appears at a two-flop synchronizer's output within
three edges of the receiving clock.

=============================================  ========  ==========
Step                                           Clock     Cycles
=============================================  ========  ==========
Flush request set by the reset                 none      0
Request through the core's synchronizer        clk_core  3 at most
Acknowledge registered                         clk_core  1
Acknowledge through the load side's            clk_trk   3 at most
synchronizer
Write pointer cleared                          clk_trk   1
Round trip                                     both      4 + 4
=============================================  ========  ==========

For a reset of length T that meets both counts, 4 clk_trk cycles take at most
T/2 and 4 clk_core cycles at most T/3. The round trip therefore completes
within 5T/6 at any ratio of the two clock frequencies, and the remaining T/6
is at least two clk_core cycles of margin. At the nominal clocks the round
trip takes 4 x 6.666 + 4 x 10.0 = 66.7 ns of the 80 ns. A core reset alone
only needs the second half (4 clk_trk cycles, 40 ns), because it sets the
acknowledge directly.

4.3 Recovery
------------

The time from the release of a reset pin to the first transfer was measured
by simulation of the RTL at the nominal clocks, with 20 to 40 releases spread
over the phases of both clocks. Edges are counted on the rising edges of the
named clock after the release. The results are listed in the table below.

=====================================  ==============================================  ======================
Reset and phase                        Ready rises                                     First transfer
=====================================  ==============================================  ======================
``rst_trk_n`` alone, outside LOAD      ``trk_ready`` at clk_trk edge 10 or 11          clk_trk edge 11 or 12
``rst_trk_n`` alone, in LOAD           ``trk_ready`` at clk_trk edge 168 to 170,       After CLEAR
                                       after CLEAR
``rst_core_n`` alone, or both          ``det_ready`` at clk_core edge 263, then        After CLEAR
                                       ``trk_ready`` within 4 clk_trk edges
=====================================  ==============================================  ======================

Outside LOAD, ``trk_ready`` rose at edge 11 whenever the FIFO held a word at
the reset, because the write pointer then takes one more clock to clear. The
load-reset recovery is two edges of the reset synchronizer, the flush round
trip after the release, and the ready register. After a core reset the
recovery is set by the two synchronizer edges and CLEAR (256 clocks) with
the clocks that start and end it. The testbench does not report these
figures. Its reset runs (``load_reset``, ``resets1``, ``resets2``) check the
outcome at the ports.

5. Memories
===========

The block uses 21 macros from the kit's ``sg13g2_sram`` library. Their
counts and LEF sizes are listed in the table below.

=============  ===================================  =====  ===================  ======  ========================
Store          Macro                                Count  LEF size (um)        mm2     Ports used
=============  ===================================  =====  ===================  ======  ========================
Slot geometry  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  16     784.48 x 118.78      1.491   one, read or write
Slot tags      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  4      416.64 x 118.78      0.198   one, read or write
Claim table    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  1      702.83 x 136.97      0.096   A reads, B writes
Total                                               21                          1.785
=============  ===================================  =====  ===================  ======  ========================

Each grid bank is 256 cells of three slots. The geometry of the three slots
(range, Doppler, azimuth and six factor entries, 85 bits each) fills 255 bits
of the bank's four 256x64 macros. The three slot tags (track state and track
number, 10 bits each) fill the bank's 256x32 macro. A slot is empty when its
state is 0, so clearing the grid writes only the four tag macros. Each
detection reads 1,152 bits, 1,024 of geometry and 128 of tags.

Each macro sits behind a wrapper that ties ``A_DLY`` (and ``B_DLY``) to 1,
as the kit requires, ties the BIST inputs to 0 and holds the memory enable
off in test mode. All signal pins lie on one long edge on Metal2, and the
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 stripes across the
macro, which blocks Metal1 to Metal4. The two-port macro has no collision
logic, so a read and a write of one address at one edge must not be relied
on. The claim pipeline forwards instead.

The timing below is read from the kit's Liberty files at a clock-pin slew of
0.1 ns, an input slew of 0.05 ns and a load of 5 fF on each read data bit. All
figures are in ns.

================================  ======  ======  ======  ======  ======  ======
Corner                            Slow                    Fast
--------------------------------  ----------------------  ----------------------
Figure                            256x64  256x32  2P      256x64  256x32  2P
================================  ======  ======  ======  ======  ======  ======
Read access                       5.20    5.18    5.31    1.91    1.90    1.94
Address setup                     -0.64   -0.64   -0.64   -0.22   -0.22   -0.22
Address hold                      0.89    0.89    0.89    0.38    0.38    0.38
Data and bit mask setup           -0.82   -0.73   -0.85   -0.24   -0.21   -0.25
Data and bit mask hold            1.04    0.90    1.03    0.39    0.34    0.38
Enable setup (MEN, WEN, REN)      0.41    0.41    0.41    0.17    0.17    0.17
Enable hold (MEN, WEN, REN)       0.46    0.46    0.46    0.23    0.23    0.23
================================  ======  ======  ======  ======  ======  ======

Read access grows by about 0.03 ns for each further 0.1 ns of clock slew, and
the address hold by about 0.1 ns. At the smallest slews in the tables the
slow-corner holds are 0.85 ns on the address and 1.05 ns on data and bit mask
of the 256x64 macro, and the fast-corner holds 0.34 and 0.41 ns. Read access
at the typical corner is 3.1 ns.

Read access takes 5.2 to 5.3 ns of the 6.666 ns cycle, so each read data bit
goes straight into a capture register at the macro's pin edge, with no logic
in between (section 11.3). With balanced clocks the hold on data and bit
mask exceeds the clock-to-output of the launching register at both corners,
so the macro clock is placed early (section 10). The bit masks are decoded
beside each macro from the slot number, which keeps the long write bus to 96
bits (85 data, 8 address, 2 slot and 1 write enable a bank). Binning sits in
the control region, up to 2.5 mm from the farthest macro, so each bank tile
registers the write port and only a local address select drives the macro
pins. A geometry write therefore reaches its macro one clock after it leaves
binning.

A macro's memory enable (``MEN``) is asserted only for the accesses in the
table below, with ``REN`` for a read and ``WEN`` for a write, and at no other
clock edge. A single-port macro is never enabled to read and write at once,
so the kit's write-through read is not used, and the four geometry macros of
a bank are enabled together. No macro is enabled while ``test_mode`` is 1.
Cycles are those of the pipeline in section 6, for a detection that finds
the input buffer empty.

=================  ============================================  ============================================
Macro              Read                                          Write
=================  ============================================  ============================================
Geometry, bank b   Cycle 3 of each detection whose candidate     One clock after each tag write of binning
                   cell in bank b lies on the grid, at that      in bank b, at the same address
                   cell
Tags, bank b       Cycle 9 of each such detection, at the same   Three clocks after binning's read, when the
                   cell. Binning's read of the cell of each      cell has a free slot. In CLEAR and READOUT,
                   prediction that carries a track (state not    256 writes of 0, to addresses 0 to 255 on
                   0)                                            consecutive clocks, in all four banks
Claim table        Port A: cycle 14 of each claim, first claim   Port B: cycle 17 of each claim that wins,
                   or retry, and the readout reads of the TGS    three clocks after its read. Writes of 0:
                   Claim Unit, section 6                         256 in CLEAR, and in READOUT one for each
                                                                 entry read out
=================  ============================================  ============================================

The testbench checks these rules at the macro pins in its probed build
(``make bench-probes``), which sign-off's bench check does not run.

6. Units and pipeline
=====================

The RTL has one module per file. The units are listed in data-flow order in
the table below, with the floorplan region that holds each.

=================  ===============================  =========================  ===================================================
Unit               Module                           Region                     Function
=================  ===============================  =========================  ===================================================
Detection input    ``tgs_det_in``                   West spine                 Input buffer, packet decode, detection number
Candidate fetch    ``tgs_fetch``                    West spine                 2 x 2 cells, bank addresses, range mask
Bank tile          ``tgs_bank`` (4)                 Bank tiles                 Geometry macros, capture registers, write port
Gate lane          ``tgs_lane`` (L)                 Tile channels              Residual, factor product, squares, gate compare
Tag store          ``tgs_tags``                     Tag rows, under the notch  Tag macros, read delay, clear sequencer
Ranking            ``tgs_rank``                     Claim channel              12 candidates to the 3 nearest gated
Claim              ``tgs_claim``                    Claim channel              Claim table, forwarding, issue FIFO, retry queue
Output             ``tgs_out``                      South band                 Output FIFO and record arbitration
Registers          ``tgs_csr``                      South band                 Gate, status, frame and counters, lane count
Frame control      ``tgs_frame``                    South band                 Phases CLEAR, LOAD, DETECT, DRAIN, READOUT
Load crossing      ``tgs_trk_cdc``                  South band                 clk_trk input register, load FIFO, flush handshake
Binning            ``tgs_bin``                      South band                 Cell and bank, tag read-modify-write, slot write
Wrappers           ``tgs_sram_*``, ``tgs_sync``,    Beside their cells         Macros, clock gates, synchronizers
                   ``tgs_clock_gate``,
                   ``tgs_reset_sync``
=================  ===============================  =========================  ===================================================

With L = 12, lane (b, s) always takes slot s of bank b, so its operands come
from the capture registers of its own tile. The pipeline of one detection is
given in the table below. Cycle n is the register stage after the n-th edge
following the edge at which the detection is accepted, for a detection that
finds the input buffer empty.

=======  ===================================================================  ========================
Cycle    Stage                                                                Region
=======  ===================================================================  ========================
1        Decode, cell coordinates                                             West spine
2        Bank addresses registered                                            West spine
3        Geometry macros read                                                 Bank tiles
4        Read data captured at the pin edge, detection fields copied to       Tile channels
         each tile
5        Lane stage 1: residuals                                              Tile channels
6        Lane stage 2: the three products in carry-save form                  Tile channels
7        Lane stage 3: product sums                                           Tile channels
8        Lane stage 4: squares summed in carry-save form                      Tile channels
9        Lane stage 5: sum of squares, tag macros read                        Tile channels, tag rows
10       Lane stage 6: saturation and gate compare, tag data captured         Tile channels, tag rows
11       Ranking stage 1: pairwise order, pass bits of occupied slots         Claim channel
12       Ranking stage 2: kept candidates in order                            Claim channel
13       Claim issue, a new detection or else a retry                         Claim channel
14       Claim table read, port A                                             Claim channel
15       Read data captured at the macro's pin edge                           Claim channel
16       Compare and forward, displaced holder looked up in the retry queue   Claim channel
17       Claim table write, port B                                            Claim channel
=======  ===================================================================  ========================

The lane stages are split by delay rather than by operation. Products and
squares stay in carry-save form into the next stage, the one full-width add
has a stage of its own, and the last stage holds only saturation and the gate
compare. The tag store delays the bank addresses rather than the tag data,
because the addresses are narrower, and reads its macros at edge 9 so that
the tag data is captured with the lane results. The lane results leave the
tiles after edge 10 and are registered by the ranking at edge 11, so the
crossing of the east spine has a clock of its own. The register outputs of
each unit are listed in the TGS Unit Boundaries note.

The block is built with L = 12. With ``GATE_LANES`` at 6 the RTL gives each
lane two slots on two clocks, and the detection input leaves a clock between
two detections. Six lanes cannot keep the tile-local data flow (1.5 lanes a
tile), so the floorplan of this specification holds for L = 12 only. A build
at L = 6 would move the lanes to a lane column fed from the capture registers
through a transfer stage, and its floorplan and latency would be reviewed
again.

7. Frame operation
==================

After a core reset the block clears the grid and the claim table (CLEAR) and
enters LOAD. It bins the predictions of the load, detects and claims during
DETECT, waits in DRAIN for the detections still in flight and the waiting
retries, and sends the associations during READOUT, which also clears the
claim table, the grid and the retry queue. A frame-done record closes the
frame, and the block returns to LOAD. The phases and records are defined in
section 7 of the TGS Interface Specification. The rules below settle the
cases where the architecture had to choose.

7.1 Gate
--------

A write to GATE takes effect at the next entry to DETECT. The register unit
keeps the written value and loads the active gate (``gate_active``) when
DETECT starts, and the lanes and the claim unit read only the active gate.
One gate value therefore holds for all detections and retries of a frame,
DRAIN included. The association of a frame then does not depend on
where a register write falls in the stream, and the claim unit has the
frame's gate at each retry without keeping a copy in the queue entries, which
the planned half-gate retry rule of the functional ECO needs.

7.2 End of load
---------------

A load ends with a word whose ``last`` bit is set. This word travels in order
with the predictions through the load FIFO and binning, and an empty load is
one such word with state 0. The block enters DETECT only after binning has
written the tag and geometry of all earlier predictions and has written
their overflow records into the output FIFO. Because each bank tile registers its write port, the last
geometry write lands one clock after the last tag write, and ``load_done``
waits for it. A count or a separate signal could overtake predictions
still in the FIFO or in the binning pipeline, and an empty frame would have
nothing to count.

7.3 Output room
---------------

The output FIFO holds 16 records. A claim reserves one entry from its issue
until its compare, because its outcome can write one unassociated record,
which enters the FIFO without a handshake. Every other record source writes
only while the free entries exceed the reserved ones by at least two, and a
claim issues only under the same condition. One entry is for the record
itself and the second covers a claim issued in the same clock. The other
sources are the unassociated records of detections that pass no gate, status
replies, cell overflow records, associations and the frame-done record. With
room reserved for claims alone, these records could fill the entries that a
claim had counted on, and its record would be lost.

8. Throughput
=============

The block accepts one detection every 12/L clocks while the claim demand
stays below the claim table's rate. The table takes one claim a clock, first
claims and retries together, and a detection that passes no gate takes no
claim. The expected figures in the table below are worked out in section
11.5, and the measured ones come from the testbench runs named.

==============================================  ===================  ===============  =================
Case                                            Expected interval    Measured         Run
==============================================  ===================  ===============  =================
L = 12, fewer than one claim a detection        1 clock (150 M/s)    1.000 clock      ``workload``
L = 12, dense cluster, one claim in three       1.5 clocks or less   1.322 clocks     ``queue``
displaces a holder
L = 6, fewer than two claims a detection        2 clocks (75 M/s)    not built
==============================================  ===================  ===============  =================

The workload is a frame of 256 tracks and 1,020 detections from a realistic
scene with clutter, sent from the moment the load is binned. It measured
1,020 detections in 1,020 clocks. The dense cluster is 60 detections on two
tracks, built so that about one claim in three displaces a holder. It
measured 60 detections in 79 clocks, within the bound, because the retry
queue fills only after about 48 clocks and the burst is short.

The issue FIFO (16 ranked detections) and the retry queue (16 entries) absorb
bursts. Between frames, binning takes at least two clocks a track, because the
read and the write of a tag word share the tag macro's single port, so a load
of 256 tracks takes at least 512 clk_core cycles (3.4 us). READOUT takes at
least 256 clocks.

9. Floorplan
============

The floorplan follows the data flow. Detections enter at the west, the 256
geometry bits of each bank stay inside that bank's tile, and only 51 result
bits a tile (16-bit distance and pass flag for three lanes) travel east to
the ranking and claim logic. The outline started from the first outline of
section 11.1 and was sized again by the floorplan script from the cells of the
first synthesis, as derived in sections 11.1 and 11.2.

The die is an L of 3.150 mm x 2.264 mm with the northeast notch of 1.260 mm x
0.907 mm removed, which is 5.99 mm2. The core is inset by 40 um and is
5.55 mm2. The die is held as a polygon, so rows exist only in the L, and the
notch carries a placement blockage and an obstruction on every metal. The
outline is frozen with the RTL at commit cd9cc26, whose netlist it was sized
from; the die area is 5.989 mm2. Sign-off reports the die as its bounding
rectangle, 7.132 mm2, which is not the outline. The
regions are listed in the table below, in die coordinates from the southwest
corner.

=================  ==============  ==============  ==================================================================
Region             x (mm)          y (mm)          Contents
=================  ==============  ==============  ==================================================================
West spine         0.040 to 0.100  0.042 to 2.223  Detection input, fetch, detection and address broadcast
Bank tiles 0 to 3  0.100 to 1.749  0.042 to 2.223  Stacked from south to north, 1.649 mm x 0.536 mm each
East spine         1.749 to 1.849  0.042 to 2.223  Lane results southward, write bus northward
South band         1.849 to 3.109  0.042 to 0.473  Sized for load crossing, binning, registers, frame control, output
Claim table        2.128 to 2.831  0.473 to 0.609  Claim macro, pins facing north
Claim channel      1.849 to 3.109  0.609 to 1.017  Ranking and claim logic, tag and claim capture registers
Tag rows           2.054 to 2.904  1.017 to 1.315  Four tag macros in two rows of two, 60 um channel between
Notch              1.890 to 3.150  1.357 to 2.264  Chirp sequencer and ramp control, outside the block
=================  ==============  ==============  ==================================================================

Each bank tile holds two columns of two 256x64 macros. In each column the
upper macro is placed R0 with its pins facing south and the lower one MX
with its pins facing north, across a channel of 298.6 um. Macros 0 and 1 of
the bank stand in the west column and macros 2 and 3 in the east column, so
the bits of slot 0 lie in the west third of the channel, those of slot 1
around the middle and those of slot 2 in the east third, and each lane finds
its operands in one third of the channel. A passage of 64 um is left between
the halos of the two columns, for the nets that pass between the channels of
neighbouring tiles (section 11.2). The capture registers are set in two rows
along each pin edge before global placement. The back edges of neighbouring
tiles are 12 um apart, which is the two macro halos.

Under the notch, the four tag macros stand in two rows of two, both rows
placed R0 with their pins facing south. The upper row's capture registers sit
in the 60 um channel between the rows, and the lower row faces the claim
channel. The claim table is placed MX with its pins facing north across the
same channel, on a band of about 430 um along the south edge that holds the
load crossing, binning, registers, frame control and output. The band is sized
from the cell area of those units at the mean cell density of the design. No
macro pin edge faces another macro or the core edge.

The detection pins are on the west edge at the channels of tiles 1 and 2,
the load and test pins on the south edge under the control region, and the
output pins on the east edge below the notch.

9.1 Spare cells
---------------

Revisions 0 to 3 carry spare cells for a later change in metal and via
masks only. The spares stand in groups of 16 cells of the kit's smallest
drives, listed in the table below. A group also holds four ``sg13g2_tielo``
and one ``sg13g2_tiehi`` cell, each with at most 8 loads, since the Liberty
fanout limit of 8 holds for tie nets too.

=====================  =====  ===========================================
Cell                   Count  Use in a change
=====================  =====  ===========================================
``sg13g2_inv_1``       2      Inversion, delay
``sg13g2_buf_1``       2      Buffering, hold delay
``sg13g2_nand2_1``     2      Decode, any two-input function with inverters
``sg13g2_nor2_1``      2      Decode, gating
``sg13g2_a21oi_1``     1      AND-OR gating of a control
``sg13g2_o21ai_1``     1      OR-AND gating of a control
``sg13g2_mux2_1``      1      Select, register hold loop
``sg13g2_xor2_1``      1      Compare, parity
``sg13g2_antennanp``   2      Antenna repair of a rerouted net
``sg13g2_sdfrbp_1``    2      Register with asynchronous reset
=====================  =====  ===========================================

The groups are created after detailed placement by flow/spares.tcl and
legalized among the placed cells, then fixed. Every input is tied, outputs
are open, and the logic cells are marked dont_touch. The group sites lie on a
checkerboard lattice, the points of a square grid whose indices add up to an
even number. Circles of Manhattan radius equal to the grid pitch then tile
the plane, so every point lies within one pitch of a site. The pitch follows
from the placed density at one group for every 1,780 placed cells, capped at
180 um. A site that falls on a macro moves to the nearest row, and a site is
added wherever a placed cell, or any point of a row, still lies farther than
180 um, since repair places buffers after this stage where no cell stood.
Legalization spreads a group over about 15 um, which stays within the
200 um limit on the distance from any standard cell to a group. The counts
in revision 0 of release 1.4, as signed off in run 36 of the run table, are
listed in the table below.

===========================================  =================
Figure                                       Revision 0
===========================================  =================
Placed cells at the spare stage              97,465
Lattice pitch                                179.0 um
Groups (lattice, added)                      127 (88, 39)
Spare cells                                  2,032
Tie cells                                    635
Share of the standard cells after routing    1.92% of 105,604
Farthest standard cell from a group centre   183.5 um
===========================================  =================

The spare flip-flops are sinks of the clk_core tree from the start. Their
clock pins are tied to clk_core before the tree is built, so the tree is
balanced with them, and a metal-only change neither adds a clock buffer nor
loads a leaf of a signed-off tree. The cost is the clock power of 218 flop
clock pins, 1.7% of the tree's sinks. The asynchronous reset of a spare flop
is tied high, and its scan data, scan enable and data inputs are tied low.
The spare flops join no scan chain. The stitch and the scan enable tree
leave them out, and the floorplan check accepts a spare's scan enable only
when it is tied low or comes from ``scan_en``. A change that uses a spare
flop connects its scan enable to the scan enable tree and inserts it into a
chain by rewiring.

scripts/spare_report.py counts the spares in a layout, checks their ties and
measures the distance of every standard cell to the nearest group centre. It
fails outside 1% to 2% of the cells or beyond 200 um, and it is seen to fail
on the layout without the group that serves most cells.

10. Power and clock structure
=============================

The standard-cell rails are on Metal1. TopMetal1 (vertical) and TopMetal2
(horizontal) straps cover the whole core. Over each SRAM, Metal5 straps cross
the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes and connect up
to TopMetal1, and ``VDDARRAY!`` joins VDD. Signals use Metal1 to Metal5, so
Metal5 over the macros is shared between signals and the macro grid. The
signals of a tile enter and leave through the channel mouths, and the nets
between tiles pass through the passage between the macro columns (section
11.2), so few signals need the Metal5 over a macro row. The static drop must
stay within 2.5% of the supply on each rail at the workload's power.

At one detection a clock the macros alone draw about 144 mW at the typical
corner, of which 119 mW is in the geometry macros of the bank tiles. This
estimate takes the read and write energy from the typical Liberty files and
leaves out the standard cells, whose share comes from the workload's activity.

The clk_core tree is rooted in the control region beside the east spine,
because the centre of the outline falls on a macro row. The macro clock pins
are placed early, by about 0.8 ns at the slow corner, against the registers
that drive their inputs and capture their outputs. An early macro clock gives
the read path more time and also covers most of the hold shortfall at the
macro inputs. The limit on early arrival is the setup of the address and
write paths into the macros, which have ample room. Section 11.3 gives the
figures. Inputs that the early clock does not cover get delay cells.
The clk_trk tree is local to the load crossing. The clock trees have not been
built yet, so the figures of this section are the plan.


10.1 Power of revision 3
------------------------

Revision 3 has revision 2's function and pins and must draw 100 mW or less
at the typical corner over the whole workload run (``+test=workload
+revision=1``). Revision 2 drew 121.0 mW in its sign-off, run 29 of the run
table. The budget below takes that run's power report by group, the causes
found in it, and the figures of revision 3 as estimated by the flow's own
analysis at global route and as signed off in run 31.

A flip-flop on a free-running clk_core leaf costs about 6.4 uW at the
workload whatever its data does, and one behind a clock gate 0.9 to 2.6 uW
in the units that had gates already. In revision 2, 4,525 flip-flops were
clocked freely, 3,057 of them in the claim unit, whose retry FIFO and
entries are written only under contention. Their clock pins also set the
size of the free-running tree. The SRAMs draw 47.4 mW, which no measure
here changes, since a bank's four geometry macros are read together on
every detection (section 5) and their clocks take no gate (section 10).

The budget by group is given in the table below, in mW. The estimate is
the flow's own analysis at global route on the workload's activity, and
section 10.2 gives its error.

================================  ==========  ============  ============
Group                             Revision 2  Revision 3    Revision 3
                                  run 29      estimate      run 31
================================  ==========  ============  ============
SRAM geometry 256x64 (16)         39.53       39.53         39.53
SRAM tags 256x32 (4)              7.45        7.45          7.45
SRAM claim table 2-port (1)       0.41        0.41          0.41
Flip-flops behind a clock gate    16.63       18.53         18.64
Flip-flops on a free clock        27.98       4.58          4.58
Clock tree buffers                24.11       14.32         13.99
Clock gates                       0.48        0.64          0.64
Other logic                       4.44        4.38          4.51
Total                             121.02      89.82         89.74
================================  ==========  ============  ============

The units whose flip-flops changed are listed in the table below, with the
power of their flip-flops in mW. All other units stay within 2% of
revision 2. Revision 2 has 218 spare flip-flops in 109 groups, revision 3
214 in 107.

==============  =====  =========  ==========  ============  ============
Unit            Flops  Gated in   Revision 2  Revision 3    Revision 3
                       rev. 3     run 29      estimate      run 31
==============  =====  =========  ==========  ============  ============
``u_claim``     3,057  2,965      19.04       1.40          1.41
``u_bin``       539    518        3.42        0.67          0.68
``u_det_in``    181    173        1.19        0.59          0.60
``u_csr``       82     82         0.51        0.01          0.01
Spares          214    0          1.41        1.38          1.38
==============  =====  =========  ==========  ============  ============

The measures, their causes and their savings are listed in the table
below. The estimate was made before layout from the flip-flop counts and
the workload's enable activity. The measured saving is revision 2's
sign-off against revision 3's.

===  ==================================  ==================================  =========  ========
No.  Measure                             Cause                               Estimate   Measured
===  ==================================  ==================================  =========  ========
1    43 clock gates in the claim unit:   2,965 flip-flops on a free clock    16 mW      17.5 mW
     the 16 retry FIFO slots, the 16     that load in 0.1% to 18% of the
     entries, the age bits, the issue,   workload's clocks
     read, capture, decision and write
     stages, clear and readout
2    6 clock gates in binning            518 flip-flops loaded on 7.8% of    2.6 mW     2.7 mW
                                         the clocks
3    5 clock gates in the detection      173 flip-flops, the input entries   0.5 mW     0.6 mW
     input                               loaded on 46% of the clocks
4    4 clock gates in the CSR            82 configuration and count flops,   0.5 mW     0.5 mW
                                         loaded on 1% of the clocks at most
5    The tree built for the gated        The free tree's sinks fell from     8 mW       10.1 mW
     design                              4,525 flip-flops to 785 flip-flops
                                         and 183 gates
===  ==================================  ==================================  =========  ========

A gate is a ``tgs_clock_gate`` (``sg13g2_slgcp_1``) whose test enable is
``scan_en``, so scan shift clocks every chain flop. Each register keeps its
revision 2 load condition inside the gated block, and its gate's enable
covers every clock in which that condition can be true, so a gate that opens
more often than needed only reloads the same value. Enables come from valid
bits, write strobes and pointer decodes one or two gates from registers.
Without wires they arrive 0.45 to 2.60 ns after the edge at the slow corner,
against about 4.8 ns available ahead of a gate that stands up to 1 ns ahead
of its leaves. Sign-off times them as clock gating checks. The enables of
registers with an asynchronous reset also open while the reset is active.

The tree builder builds a branch under each gate and balances it with the
free branches. A tree with the 16x buffer left out of its list saved 0.5 mW
of 19.6 mW of clock power on revision 2's netlist, added 0.4 ns of insertion
and lost 0.5 ns of setup before repair, so the base's buffer list stands.

Three further measures were weighed and not taken. The spare flip-flops stay
sinks of the free tree (section 9.1), at 1.4 mW. A gate for each spare group
with its enable tied low would stop their clock in timing, so that a
metal-only change using a spare flop would hang it on a clock that no
sign-off had timed, and the saving is not needed for the target. Holding
the macro read enables low in idle clocks saves about 0.5 mW and would make
the macro pins points that differ from revision 2. Power recovery by
downsizing cells on paths with slack was not run: other logic draws 4.4 mW
and the sizing stage on sign-off's parasitics changed no cell.

10.2 Power estimate before routing
----------------------------------

Each measure is judged before routing by the flow's own analysis
(``make power-estimate``). The workload run of the bench is simulated on the
stage's netlist, clock tree included, and its activity is read with the
stage's parasitic estimate at the typical corner. The estimate of each stage
of revision 3 against sign-off's figure of run 31 is given in the table
below.

==========================================  ========  =======
Stage                                       Estimate  Error
==========================================  ========  =======
Scan-stitched placement, ideal clocks       77.50 mW  -13.6%
Clock trees, placement estimate             90.66 mW  +1.0%
Global route                                89.82 mW  +0.1%
Routed, extracted as sign-off extracts      89.74 mW  0.0%
==========================================  ========  =======

Before the tree the estimate lacks the tree's 14 mW, so the clock tree stage
is the first whose figure can be trusted. On release 1.2's revision 0 the
same stages gave +1.2%, +0.1% and 0.0% against its sign-off.


11. Derivations
===============

11.1 Size, outline and utilization
----------------------------------

The requirements estimate about 105,000 cells at L = 12. The first flat
synthesis at L = 12 gave 83,699 cells (Run Record: Flat Synthesis). After the
timing fixes of the first placement, the netlist placed in the Run Record:
First Full-Size Placement has 84,556 cells, of which 12,316 are registers,
125 clock gates and 21 macros, and an area of 3.084 mm2, of which 1.785 mm2
are macros. L = 12 is the top of its range and already below the estimate,
so it is kept, and the size of the block is taken as about 85,000 synthesized
cells. L = 6 was not synthesized.

Utilization counts standard cells and macros over the L-shaped core, measured
at placement with scan flops and hold buffers in. For an outline of width W
and height H with a notch of 0.4 W x 0.4 H, the outline is 0.84 W H and the
core with a 40 um inset is (W - 0.08 mm)(H - 0.08 mm) - 0.16 W H. The macro
area from the LEF sizes is

  16 x 784.48 x 118.78 + 4 x 416.64 x 118.78 + 702.83 x 136.97 um2
  = 1,490,889 + 197,954 + 96,267 um2 = 1.785 mm2.

The first outline was drawn before synthesis. The floorplan script then sized
the outline from the synthesized cells, with every flop counted as a scan
flop (68.9 um2 for ``sg13g2_sdfrbp_1``), which raises the standard-cell area
from 1.299 mm2 to 1.545 mm2. The table below gives the first outline, the
outline sized from synthesis, and the largest outline of the same shape
within the 7 mm2 limit.

==========================================  ================  ================  ================
Figure                                      First outline     From synthesis    7 mm2 limit
==========================================  ================  ================  ================
Outline W x H (mm)                          3.05 x 2.55       3.150 x 2.264     3.157 x 2.640
Notch (mm)                                  1.22 x 1.02       1.260 x 0.907     1.263 x 1.056
Outline area (mm2)                          6.533             5.989             7.000
Core area (mm2)                             6.092             5.551             6.543
Cells and macros at 60% (mm2)               3.655             3.330             3.926
Macros (mm2)                                1.785             1.785             1.785
Standard cells (mm2)                        1.870             1.545             2.140
Standard cells (count)                      105,000           84,535            105,000
Mean cell area (um2)                        17.8              18.3              20.4
==========================================  ================  ================  ================

The outline from synthesis is not simply scaled. Its width is the least that
the west column needs beside a notch of 40% of the width: the west spine
(60 um), a bank tile (1,649 um) and the east spine (100 um), with the insets,
give 1,890 um, which is 60% of 3.150 mm. At that width the core height, and
with it the tile channel, was set to meet 60% utilization (section 11.2). The
first outline's notch was 1.02 mm high, and the new one is 40% of the lower
die height.

Utilization was 60.0% at the floorplan and 61.6% after placement and design
repair (Run Record: First Full-Size Placement), which puts the standard cells
at about 1.63 mm2. The ceiling is 2.14 mm2 with hold buffers in, so about
0.5 mm2 is left for the hold buffers on the macro inputs, which are not yet
inserted.

11.2 Bank tile and channel
--------------------------

A tile is two macros wide with a gap of 80.2 um between the columns (two 8 um
halos and a 64 um passage), 2 x 784.48 + 80.2 = 1,649 um, and
2 x 118.78 + 298.6 = 536.2 um high. The four tiles and three 12 um joints
take 2.181 mm, which is the core height. The channel is the part of the
height that the utilization leaves, and its row area holds the tile's cells
at a density of 0.47, against the design's mean of 0.41. Track counts use the
technology LEF's pitches (0.42 um on the horizontal layers Metal1, Metal3 and
Metal5, and 0.48 um on the vertical layers Metal2 and Metal4). The figures of
one tile are listed in the table below.

=====================================================  ======================================
Item                                                   Figure
=====================================================  ======================================
Channel row area (1.649 mm x 0.287 mm inside halos)    0.473 mm2
Tile cells with scan flops (bank and three lanes)      0.221 mm2
Capture registers (255 x 68.9 um2)                     0.018 mm2
Capture registers per pin edge                         128, 2,335 um of cells on 1,569 um
Signal pins on a 256x64 pin edge                       346 (141 of them BIST inputs tied to 0)
Metal2 tracks per pin on that edge                     4.7
Horizontal tracks along the channel                    711 on each of Metal3 and Metal5
Wires across the worst vertical cut of the channel     about 220
Vertical tracks in the passage between the columns     133 on each of Metal2 and Metal4
Metal5 tracks over one macro row                       282
=====================================================  ======================================

The worst vertical cut lies in the middle of the tile. It is crossed by 43
read data bits on their way to the middle lane, the detection and address
broadcast (about 41 wires), the results of the two western lanes (34) and the
write bus with its enables (98). That is about 15% of the horizontal tracks
on Metal3 and Metal5. The capture registers need two cell rows along each pin
edge, and the flow places them there.

The first outline assumed that tile signals enter and leave only through the
channel mouths at the spines. The global-route trial showed nets between the
channels of neighbouring tiles crossing the macro rows in the gap between the
two macro columns, which was then only the two halos (16 um). The passage
was sized by trial, as listed in the table below (Run Record: First
Full-Size Placement, section 3.2).

=========  ==============  =============
Passage    Overflow        Fullest gcell
=========  ==============  =============
0 um       1,072 tracks    99%
32 um      588 tracks      96%
64 um      74 tracks       94%
=========  ==============  =============

With the 64 um passage the die grew 107 um wider and the core shorter, so
the die area stayed at 5.99 mm2 and the channel narrowed to 298.6 um, against
360 um in the first outline. The global-route trial of the final placement overflowed 9 tracks
on 8 gcell edges, with no gcell above 100%.

The spines carry the traffic between tiles. The west spine (60 um, 125
vertical tracks on each of Metal2 and Metal4) carries about 41 wires to each
outer tile. The east spine (100 um, 208 tracks a layer) is busiest at the
notch's south edge, where the results of tiles 2 and 3 (102 wires) pass the
write bus (98) and take about 48% of the Metal2 and Metal4 tracks.

11.3 SRAM read budget
---------------------

The read path runs from the macro clock pin through the read access to the
capture register, within one clk_core cycle. The table below takes the
access from section 5, the setup of ``sg13g2_sdfrbp_1`` at the slow corner
(0.34 ns for a 0.06 ns data slew) and the 5% late derate on the access. All
figures are in ns.

===========================================  ======  ======  ======
Item                                         256x64  256x32  2P
===========================================  ======  ======  ======
Clock period                                 6.666   6.666   6.666
Read access                                  5.201   5.176   5.305
5% derate on the access                      0.260   0.259   0.265
Capture register setup                       0.341   0.341   0.341
Setup uncertainty                            0.200   0.200   0.200
Left for wire and clock skew                 0.664   0.690   0.555
===========================================  ======  ======  ======

With balanced clocks, under 0.7 ns is left for the wire from the pin to the
capture register and for any lateness of the macro clock, and the claim
table has the least (0.555 ns). The macro clock, 0.8 ns early, raises each of
these figures by the same amount.

The paths into the macros start at a register whose clock-to-output is
0.38 ns at the slow corner (0.40 ns derated). With the address setup of
-0.64 ns and the setup uncertainty, 6.666 - 0.40 + 0.64 - 0.20 = 6.71 ns are
left for wire, buffering and the early macro clock, and 6.89 ns on the write
data and bit masks (setup -0.82 ns). On hold, the same register's
clock-to-output is 0.35 ns at the slow corner (0.33 ns derated early) against
a data hold of 1.04 ns plus 0.05 ns uncertainty, which is 0.76 ns short. At
the fast corner it is 0.16 ns (0.15 ns derated) against 0.39 ns plus 0.05 ns,
which is 0.29 ns short.

11.4 Claim latency
------------------

The requirements allow at most 18 clocks from the acceptance of a detection
to the write of its claim, without contention. The stages add up as in the
table below.

=====================================  ========  ======
Stages                                 Cycles    Clocks
=====================================  ========  ======
Decode and bank addresses              1 to 2    2
Geometry read and capture              3 to 4    2
Gate lane                              5 to 10   6
Ranking                                11 to 12  2
Claim issue, read, capture, compare    13 to 16  4
Claim write                            17        1
Total                                            17
=====================================  ========  ======

The claim is written 17 clocks after acceptance, one within the limit. A
further stage can take that clock once, and any stage beyond it must be taken
from the lanes or the ranking. The forwarding compare at cycle 16 covers the
three earlier claims whose writes land at cycles 14, 15 and 16 relative to
this claim, which are at or after its read edge. At L = 6 the lane results
arrive one clock later, and the claim is written 18 clocks after acceptance,
at the limit.

11.5 Throughput
---------------

With L = 12 each lane takes one slot of one detection a clock, so the lanes
accept one detection a clock (150 M detections/s). With L = 6 each lane takes
two slots over two clocks, which gives one detection every 2 clocks. This is
the 12/L interval.

Let c be the mean number of claims per accepted detection, first claims and
retries together, where a detection with no gated candidate counts 0. The
claim table takes one claim a clock, so the sustained rate is the smaller of
L/12 and 1/c detections a clock. At L = 12 the 12/L interval holds while c
stays below 1, and at L = 6 while c stays below 2. Here c is the frame's
mean, and a burst of retries that fills the 16 entries slows the stream even
where c is below 1. A realistic scene meets
this because many detections gate no track.

In a dense cluster at L = 12, new claims take every clock and the retries
wait. If one claim in three displaces a holder that then retries, the waiting
entries grow by 1/3 a clock and the 16 entries fill after 48 clocks. From then
on the claim port is shared, with a retry rate r = (d + r)/3 for a detection
rate d and d + r = 1, which gives d = 2/3 of a detection a clock (one every
1.5 clocks). If only first claims displaced holders, r = d/3 and d = 0.75.
Displaced holders whose entry was released leave without a retry, so the
real rate lies at or above 2/3. The cluster of the ``queue`` run measured one
detection every 1.322 clocks (0.76 a clock), and the ``workload`` run one a
clock, so its claims stayed below one a detection.
