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
105,000 cells at the planned lane count L = 12. There is no hardened
partition, so the static IR-drop limit of 2.5% is not shared between levels.
The top parameter ``GATE_LANES`` sets L to 12 or 6. Trial synthesis chooses
between them, and this specification assumes 12 unless it says otherwise.

Everything that can be seen at the ports is defined in the TGS Interface
Specification. The signals between units are fixed in the TGS Unit Boundaries
note, and the claim unit has a specification of its own.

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
``det_data`` and ``trk_data`` go straight into input registers. After the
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
``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 25 MHz
from their ports. Setup is timed at the slow corner (1.08 V, 125 C) and hold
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
   synchronized write pointer equals its read pointer. The load side raises
   ``trk_ready`` once the acknowledge has dropped.

A core reset alone raises the acknowledge at once, so the load side stops
accepting and flushes in the same way. The core signals ``load_flush`` to
frame control when it sees a request, and in LOAD the frame returns to CLEAR.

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
so the macro clock is placed early (section 10). The bit masks are decoded beside each
macro from the slot number, which keeps the long write bus to 96 bits
(85 data, 8 address, 2 slot and 1 write).

6. Units and pipeline
=====================

The RTL has one module per file. The units are listed in data-flow order in
the table below, with the floorplan region that holds each.

=================  ===============================  =========================  ===================================================
Unit               Module                           Region                     Function
=================  ===============================  =========================  ===================================================
Detection input    ``tgs_det_in``                   West spine                 Input register, packet decode, detection number
Candidate fetch    ``tgs_fetch``                    West spine                 2 x 2 cells, bank addresses, range mask
Bank tile          ``tgs_bank`` (4)                 Bank tiles                 Geometry macros, capture registers, write masks
Gate lane          ``tgs_lane`` (L)                 Tile channels              Residual, factor product, squares, gate compare
Tag store          ``tgs_tags``                     Control, under the notch   Tag macros, read delay, clear sequencer
Ranking            ``tgs_rank``                     Control                    12 candidates to the 3 nearest gated
Claim              ``tgs_claim``                    Control                    Claim table, forwarding, issue FIFO, retry queue
Output             ``tgs_out``                      Control, east edge         Output FIFO and record arbitration
Registers          ``tgs_csr``                      Control                    Gate, status, frame and counters, lane count
Frame control      ``tgs_frame``                    Control                    Phases CLEAR, LOAD, DETECT, DRAIN, READOUT
Load crossing      ``tgs_trk_cdc``                  Control, south edge        clk_trk input register, load FIFO, flush handshake
Binning            ``tgs_bin``                      Control                    Cell and bank, tag read-modify-write, slot write
Wrappers           ``tgs_sram_*``, ``tgs_sync``,    Beside their cells         Macros, clock gates, synchronizers
                   ``tgs_clock_gate``,
                   ``tgs_reset_sync``
=================  ===============================  =========================  ===================================================

With L = 12, lane (b, s) always takes slot s of bank b, so its operands come
from the capture registers of its own tile. The pipeline of one detection is
given in the table below. Cycle n is the register stage after the n-th edge
following the edge at which the detection is accepted.

=======  ===================================================================  ========================
Cycle    Stage                                                                Region
=======  ===================================================================  ========================
1        Decode, cell coordinates                                             West spine
2        Bank addresses registered at each tile's mouth                       West spine
3        Geometry macros read                                                 Bank tiles
4        Read data captured at the pin edge                                   Tile channels
5 to 10  Residual, products in carry-save form, product sums, squares,        Tile channels
         sum and gate compare
11       Ranking stage 1, tag data captured                                   Control
12       Ranking stage 2, kept candidates in order                            Control
13       Claim issue, a new detection or else a retry                         Control
14       Claim table read, port A                                             Control
15       Read data captured at the macro's pin edge                           Control
16       Compare and forward, displaced holder looked up in the retry queue   Control
17       Claim table write, port B                                            Control
=======  ===================================================================  ========================

The lane stages are split by delay rather than by operation. Products stay in
carry-save form into the next stage, and the gate compare is folded into the
final sum. The lane results leave the tiles at cycle 10 and cross the east
spine during cycle 11. The register outputs of each unit are listed in the
TGS Unit Boundaries note.

If trial synthesis chooses L = 6, each lane takes two slots on two clocks and
the detection input accepts at most one detection every second clock. Six
lanes cannot keep the tile-local data flow (1.5 lanes a tile), so the lanes
then move to a lane column fed from the capture registers through a transfer
stage, and the floorplan and latency are reviewed again.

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
written the tag and geometry of all earlier predictions and has queued their
overflow records. A count or a separate signal could overtake predictions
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
claim. The figures in the table below are worked out in section 11.5.

==================================================  ===================  ==================
Case                                                Detection interval   Rate at 150 MHz
==================================================  ===================  ==================
L = 12, fewer than one claim a detection            1 clock              150 M/s
L = 6, fewer than two claims a detection            2 clocks             75 M/s
L = 12, dense cluster, one claim in three           1.5 clocks or less   100 M/s or more
displaces a holder
==================================================  ===================  ==================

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
the ranking and claim logic, which sits beside the output pins. The sizes in
this section are the first outline. Synthesis will change them, and the
outline is sized again from the first synthesis.

The first outline is an L of 3.05 mm x 2.55 mm with the northeast notch of
1.22 mm x 1.02 mm removed (40% of the width and of the height), which is
6.53 mm2. The core is inset by 40 um on all edges and is 6.09 mm2. The
regions are listed in the table below, in die coordinates from the southwest
corner.

=================  =============  =============  ===============================================================
Region             x (mm)         y (mm)         Contents
=================  =============  =============  ===============================================================
West spine         0.04 to 0.10   0.04 to 2.51   Detection input, fetch, broadcast of detection and addresses
Bank tiles 0 to 3  0.10 to 1.69   0.04 to 2.51   Stacked from south to north, 1.59 mm x 0.60 mm each
East spine         1.69 to 1.79   0.04 to 2.51   Lane results southward, write bus northward
Control region     1.79 to 3.01   0.04 to 1.49   Tag macros, claim table and all control units
Notch              1.83 to 3.05   1.53 to 2.55   Chirp sequencer and ramp control, outside the block
=================  =============  =============  ===============================================================

Each bank tile holds two rows of two 256x64 macros facing each other across a
360 um channel. The upper row is placed R0 with its pins facing south and the
lower row MX with its pins facing north. Macro 0 of the bank sits in the
upper row at the west, macro 1 below it, macro 2 in the upper row at the east
and macro 3 below it. Read data bit 0 of each macro is at the west end of its
pin edge, so the bits of slot 0 lie in the west third of the channel, those of
slot 1 around the middle and those of slot 2 in the east third. The lane of
each slot is placed in the same third. The capture registers sit in rows
along both pin edges. The four tiles take 2.39 mm of the 2.47 mm core height,
and the rest is shared between the joints, where the macros' back edges
meet, and the south and north core edges.

In the control region the four tag macros sit in two rows of two under the
notch's south edge. The upper row faces south and the lower row north across
a channel that holds the tag capture and delay registers. The claim table
sits beside the claim logic with its pins facing it. The load crossing is
placed at the south edge under the control region and the output FIFO at the
east edge, near the pins that section 2 places there. Macro pin edges face
logic, never another macro or the core edge.

10. Power and clock structure
=============================

The standard-cell rails are on Metal1. TopMetal1 (vertical) and TopMetal2
(horizontal) straps cover the whole core. Over each SRAM, Metal5 straps cross
the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes and connect up
to TopMetal1, and ``VDDARRAY!`` joins VDD. Signals use Metal1 to Metal5, so
Metal5 over the macros is shared between signals and the macro grid. No
signal of a tile needs to cross a macro row (section 11.2), which leaves that
Metal5 to the grid. The static drop must stay within 2.5% of the supply on
each rail at the workload's power.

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
The clk_trk tree is local to the load crossing.

11. Derivations
===============

11.1 Outline and utilization
----------------------------

Utilization counts standard cells and macros over the L-shaped core, measured
at placement with scan flops and hold buffers in. For an outline of width W
and height H with a notch of 0.4 W x 0.4 H, the outline is 0.84 W H and the
core with a 40 um inset is (W - 0.08 mm)(H - 0.08 mm) - 0.16 W H. The macro
area from the LEF sizes is

  16 x 784.48 x 118.78 + 4 x 416.64 x 118.78 + 702.83 x 136.97 um2
  = 1,490,889 + 197,954 + 96,267 um2 = 1.785 mm2.

The table below gives the first outline and the largest outline of the same
shape within the 7 mm2 limit.

==========================================  =========================  =========================
Figure                                      First outline              7 mm2 limit
==========================================  =========================  =========================
Outline W x H (mm)                          3.05 x 2.55                3.157 x 2.640
Notch (mm)                                  1.22 x 1.02                1.263 x 1.056
Outline area (mm2)                          6.533                      7.000
Core area (mm2)                             6.092                      6.543
Cells and macros at 60% (mm2)               3.655                      3.926
Macros (mm2)                                1.785                      1.785
Standard cells (mm2)                        1.870                      2.140
Mean cell area for 105,000 cells (um2)      17.8                       20.4
==========================================  =========================  =========================

The standard-cell area at placement must therefore stay below 2.14 mm2, scan
flops and hold buffers included, and below 1.87 mm2 while the first outline
stands. For scale, a scan flop (``sg13g2_sdfrbp_1``) is 68.9 um2 and a
two-input NAND 7.3 um2.

11.2 Bank tile and channel
--------------------------

A tile is two macros wide (2 x 784.48 = 1,569 um, 1.59 mm with the gap) and
2 x 118.78 + 360 = 598 um high. The channel is sized by cell area rather than
by wiring, as the figures in the table below show. Track counts use the
technology LEF's pitches (0.42 um on the horizontal layers Metal1, Metal3 and
Metal5, and 0.48 um on the vertical layers Metal2 and Metal4).

=====================================================  ======================================
Item                                                   Figure
=====================================================  ======================================
Channel area (1.59 mm x 0.36 mm)                       0.572 mm2
Cells at 60% density                                   0.343 mm2
Capture registers (256 x 68.9 um2)                     0.018 mm2
Write register and mask decoders                       about 0.01 mm2
Area left for each of the three lanes                  about 0.105 mm2 (5,900 cells at 17.8 um2)
Capture registers per pin edge                         128, 2,335 um of cells on 1,569 um
Signal pins on a 256x64 pin edge                       346 (141 of them BIST inputs tied to 0)
Metal2 tracks per pin on that edge                     4.7
Horizontal tracks along the channel                    857 on each of Metal3 and Metal5
Wires across the worst vertical cut of the channel     about 220
Metal5 tracks over one macro row                       282
=====================================================  ======================================

The worst vertical cut lies in the middle of the tile. It is crossed by 43
read data bits on their way to the middle lane, the detection and address
broadcast (about 41 wires), the results of the two western lanes (34) and the
write bus with its enables (98). That is about 13% of the horizontal tracks
on Metal3 and Metal5. The capture registers need at least two cell rows along
each pin edge. Tile signals enter and leave through the channel's mouths at
the west and east spines, so none crosses a macro row, and the 282 Metal5
tracks over each row are left to the macro grid.

The spines carry the traffic between tiles. The west spine (60 um, 125
vertical tracks on each of Metal2 and Metal4) carries about 41 wires to each
outer tile. The east spine (100 um, 208 tracks a layer) is busiest at the
notch's south edge, where the results of tiles 2 and 3 (102 wires) pass the
write bus (98) and take about 48% of the Metal2 and Metal4 tracks. The
channel width is set again from the lane area of trial synthesis and from the
global-route overflow, not by the placer.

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
this claim, which are at or after its read edge.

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
stays below 1, and at L = 6 while c stays below 2. A realistic scene meets
this because many detections gate no track.

In a dense cluster at L = 12, new claims take every clock and the retries
wait. If one claim in three displaces a holder that then retries, the waiting
entries grow by 1/3 a clock and the 16 entries fill after 48 clocks. From then
on the claim port is shared, with a retry rate r = (d + r)/3 for a detection
rate d and d + r = 1, which gives d = 2/3 of a detection a clock (one every
1.5 clocks). If only first claims displaced holders, r = d/3 and d = 0.75.
Displaced holders whose entry was released leave without a retry, so the
real rate lies at or above 2/3.
