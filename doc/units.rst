.. ============================================================================
.. units.rst: unit boundaries and internal handshakes of tgs
.. ============================================================================

=====================
TGS Unit Boundaries
=====================

1. Scope
========

This note fixes the signals between the units of ``tgs``, so that units can
be written and tested apart. Names are those of the RTL. All signals are on
``clk_core`` unless noted. The interface specification defines every format
used here (``det`` fields, slot geometry, tags, records).

2. Parameters and common types
==============================

``GATE_LANES`` (L, 6 or 12) is the only parameter of the top. Every module
uses ``tgs_pkg`` for widths and record codes. The table below lists the
package's main names.

====================  =====  =====================================================
Name                  Value  Meaning
====================  =====  =====================================================
``RANGE_W``           11     Range width
``DOPPLER_W``         10     Doppler width
``AZIMUTH_W``         10     Azimuth width
``FACTOR_W``          9      Factor entry width
``GEOM_W``            85     Slot geometry: trk_data[84:0]
``TRACK_W``           8      Track number
``STATE_W``           2      Track state
``TAG_W``             10     Slot tag: {state, track}
``DIST_W``            16     d2 and gate
``DETNUM_W``          15     Detection number
``CANDIDATES``        12     Candidates a detection
``KEPT``              3      Candidates kept after ranking
====================  =====  =====================================================

A slot tag is ``{state[1:0], track[7:0]}``; a tag word holds slot s in bits
``[10*s+9:10*s]``, and bits 31:30 are 0. Slot geometry s lies in bits
``[85*s+84:85*s]`` of the 256-bit concatenation of a bank's four 64-bit
macros (macro m holds bits ``[64*m+63:64*m]``); bit 255 is 0.

3. Pipeline of one detection (L = 12)
=====================================

Cycle numbers count from the edge at which ``det_in`` accepts the detection
(cycle 0 is that edge; a signal "at cycle n" is a register output after edge
n). The plan's pipeline table is the reference.

======  ===================  =================================================================
Cycle   Unit                 Register outputs
======  ===================  =================================================================
1       tgs_det_in           ``issue_valid``, ``issue_det`` (range, doppler, azimuth), ``issue_number``
2       tgs_fetch            per bank ``bank_read``, ``bank_addr[7:0]``, ``bank_cell_valid``;
                             detection fields and number delayed
3       macros               geometry macros clocked at edge 3 with the cycle-2 address
4       tgs_bank             capture registers of all 256 bits, at the pin edge
5-10    tgs_lane             result ``lane_valid``, ``lane_d2[15:0]``, ``lane_pass`` at cycle 10
11      tgs_tags, tgs_rank   tag data captured at cycle 11 (tag macros read at edge 10 or earlier,
                             then delayed); rank stage 1
12      tgs_rank             ``rank_valid``, ``rank_number``, ``rank_count[1:0]``,
                             ``rank_track[3]``, ``rank_d2[3]`` (kept candidates in order)
13      tgs_claim            claim issue (new claim or retry)
14-17   tgs_claim            table read, capture, compare and forward, write
======  ===================  =================================================================

With L = 6 each lane takes two slots on two clocks, and ``det_in`` accepts a
detection at most every second clock.

4. Boundaries
=============

4.1 tgs_det_in
--------------

Holds the input register of the detection stream (``det_ready`` is a register
output). Decodes the head packet:

* detection: accepted only when ``phase == DETECT`` and ``detect_credit`` from
  ``tgs_claim`` is 1; gives ``issue_valid`` for one clock.
* frame end: accepted only in DETECT; gives ``frame_end`` for one clock.
* register write: gives ``csr_write``, ``csr_addr``, ``csr_wdata``.
* register read: waits for ``reply_grant`` from ``tgs_out`` (via ``tgs_csr``),
  then gives ``csr_read``.

Also counts the detection number, reset to 0 by ``detect_start``.

4.2 tgs_csr
-----------

Registers of section 9 of the interface specification. Outputs
``gate_active`` (loaded from GATE at ``detect_start``), reply request to
``tgs_out``, and takes the counters' increments (``overflow_inc``,
``release_inc``) and the phase and queue occupancy for STATUS.

4.3 tgs_frame
-------------

Phase register. Inputs: ``load_done`` (from ``tgs_bin``: the word with
``last`` is written), ``frame_end`` (from ``tgs_det_in``), ``pipe_empty``
(from ``tgs_det_in``: no detection between cycles 1 and 12) and
``claim_idle`` (from ``tgs_claim``: no claim in flight, no waiting entry,
issue FIFO empty), ``load_flush`` (from ``tgs_trk_cdc``). Outputs ``phase``,
``detect_start`` (one clock at entry to DETECT), ``clear_start`` and
``readout_start`` (one clock each), waits for ``clear_done`` from
``tgs_claim`` and ``tgs_tags``, sends the frame-done record through
``tgs_out``.

4.4 tgs_trk_cdc
---------------

clk_trk side: input register and FIFO write side (8 x 96, Gray pointers;
bits 111:96 of a load word are not stored).
clk_core side: ``load_valid``, ``load_data[111:0]``, ``load_pop``. Carries
the reset handshake of section 10 of the interface specification and gives
``load_flush`` (one clk_core clock) when a reset of clk_trk is seen, and
``trk_ready`` only when both sides agree that the FIFO is empty after any
reset.

4.5 tgs_bin
-----------

Pops the load FIFO in LOAD only. For each word with state not 0: reads the
tag word of the track's cell from ``tgs_tags``, picks the first empty slot
(forwarding the previous track's write when the cell is the same), writes the
tag word back and writes the geometry of that slot through ``tgs_bank``. A
full cell gives ``overflow_inc`` and a cell overflow record. After the word
with ``last`` set, and once its writes are done, gives ``load_done``.

Write port into each ``tgs_bank``: ``geom_write``, ``geom_addr[7:0]``,
``geom_slot[1:0]``, ``geom_data[84:0]`` (shared by the four banks, with one
write enable a bank). The bank replicates the data across its slots and
decodes the bit masks beside each macro.

4.6 tgs_fetch, tgs_bank, tgs_tags, tgs_lane, tgs_rank
-----------------------------------------------------

As in section 3. ``tgs_tags`` also has the binning read-modify-write port
(``tag_read``, ``tag_write``, ``tag_bank``, ``tag_addr``, ``tag_wdata``,
``tag_rdata``, used only in LOAD) and a clear sequencer started by
``clear_start`` that writes 0 to all 256 addresses of the four macros and
gives ``clear_done``. Lane (b, s) takes slot s of bank b. ``gate_active`` is
constant while detections are in the lanes.

4.7 tgs_claim
-------------

Owns the claim table (two-port macro), the issue FIFO of ranked detections
(16 entries), the retry queue (16 entries) and the readout. Inputs: the rank
result, ``issue_valid`` (to count detections in the lanes), ``out_free``
(free output FIFO entries), ``clear_start``, ``readout_start``. Outputs:
``detect_credit`` (a registered 1 when the issue FIFO can take every
detection in flight plus one more), ``claim_reserved`` (claims issued and not
yet past compare), ``claim_idle``, ``clear_done``, ``readout_done``,
``release_inc``, ``queue_used``, a compare-stage record port
(``claim_rec_valid``, ``claim_rec_data``, room guaranteed by reservation) and
a side record request (no-candidate unassociated records at issue and
associations at readout).

4.8 tgs_out
-----------

Output FIFO of 16 records and the registered ``out_valid`` and ``out_data``.
Takes the claim record port without a handshake, and grants at most one side
request a clock, in fixed priority (claim side, status reply, cell overflow,
frame done), when ``out_free >= claim_reserved + 2``. ``out_free`` is a
register output.

5. Wrappers
===========

=====================  ===========================================================================
Wrapper                Contents
=====================  ===========================================================================
``tgs_sram_256x64``    RM_IHPSG13_1P_256x64_c2_bm_bist, A_DLY 1, BIST inputs 0, enable off in test mode
``tgs_sram_256x32``    RM_IHPSG13_1P_256x32_c2_bm_bist, likewise
``tgs_sram_2p_256x32`` RM_IHPSG13_2P_256x32_c2_bm_bist, port A read, port B write, likewise
``tgs_clock_gate``     sg13g2_slgcp_1 (GATE enable, SCE from ``scan_en``)
``tgs_sync``           Two-flop synchronizer of one bit
``tgs_reset_sync``     Asynchronous assert, two-flop release, bypassed in test mode
=====================  ===========================================================================
