.. ============================================================================
.. units.rst: unit boundaries and internal handshakes of tgs
.. ============================================================================

=====================
TGS Unit Boundaries
=====================

1. Design
=========

The block is built from the units listed in the Track-Gated Detection
Selector Specification, section 6. This note fixes the signals between them as
built, so that a unit can be read and tested apart from the others. Names are
those of the RTL, and all signals are on ``clk_core`` unless noted. The formats
of detections, slot geometry, tags and records are those of the TGS Interface
Specification, and the claim unit has a specification of its own.

2. Parameters and common types
==============================

``GATE_LANES`` (L, 12 or 6) is the only parameter of the top, and the block is
built with L = 12. Every module takes its widths and codes from ``tgs_pkg``,
whose main names are listed in the table below.

====================  =====  =====================================================
Name                  Value  Meaning
====================  =====  =====================================================
``RANGE_W``           11     Range width
``DOPPLER_W``         10     Doppler width
``AZIMUTH_W``         10     Azimuth width
``FACTOR_W``          9      Factor entry width
``GEOM_W``            85     Slot geometry, ``trk_data[84:0]``
``TRACK_W``           8      Track number
``STATE_W``           2      Track state
``TAG_W``             10     Slot tag ``{state, track}``
``DIST_W``            16     d2 and gate
``DETNUM_W``          15     Detection number
``CELL_W``            5      Cell index on either grid axis
``ADDR_W``            8      Bank address
``BANKS``             4      Grid banks
``SLOTS``             3      Slots a cell
``CANDIDATES``        12     Candidates a detection
``KEPT``              3      Candidates kept after ranking
``LAST_BIT``          95     Position of ``last`` in a load word
====================  =====  =====================================================

A tag word holds the tag of slot s in bits ``[10*s+9:10*s]``, and bits 31:30
of the macro word are 0. The geometry of slot s lies in bits
``[85*s+84:85*s]`` of the 256-bit concatenation of a bank's four 64-bit macros,
in which macro m holds bits ``[64*m+63:64*m]``. Bit 255 is never written or
captured.

3. Pipeline of one detection
============================

Cycle numbers count from the edge at which ``det_valid`` and ``det_ready``
transfer the detection (cycle 0). A signal "at cycle n" is a register output
after edge n, for a detection that finds the input buffer empty. The register
stages at L = 12 are listed in the table below.

======  ===================  ======================================================================
Cycle   Unit                 Register outputs
======  ===================  ======================================================================
1       tgs_det_in           ``issue_valid``, ``issue_range``, ``issue_doppler``, ``issue_azimuth``,
                             ``issue_number``
2       tgs_fetch            ``bank_read[3:0]``, ``bank_addr[3:0]``, first copy of the detection
                             fields
3       tgs_bank             Geometry macros clocked at edge 3 with the cycle-2 address
4       tgs_bank, tgs_fetch  ``slot_geometry`` in the capture registers at the pin edge, and one
                             copy of the detection fields a tile (``detect_valid``, ``detect_range``,
                             ``detect_doppler``, ``detect_azimuth``)
5-10    tgs_lane             Lane stages, results ``lane_d2`` and ``lane_pass`` at cycle 10
9       tgs_tags             Tag macros clocked at edge 9 with the address delayed from cycle 2
10      tgs_tags, tgs_fetch  ``tag_valid``, ``tag_data`` captured at the pin edge, and
                             ``result_valid``, ``result_number``
11      tgs_rank             Stage 1: pairwise distance order, tracks, distances, and pass bits
                             that also require the slot to hold a track
12      tgs_rank             ``rank_valid``, ``rank_number``, ``rank_count[1:0]``,
                             ``rank_track[3]``, ``rank_d2[3]``, kept candidates in order
13      tgs_claim            Claim issue, a new claim or a retry
14-17   tgs_claim            Table read, capture, compare and forward, write
======  ===================  ======================================================================

The six lane stages compute the residuals (5), the three products in
carry-save form (6), their sums (7), the squares summed in carry-save form
(8), the sum of squares (9), and saturation with the gate compare (10).

With L = 6 each lane takes two candidates on consecutive clocks, so the lane
results, the tag data and ``result_valid`` arrive at cycle 11 and the ranking
is one clock later. ``tgs_det_in`` then leaves at least one clock between two
issued detections.

4. Signals between units
========================

4.1 Detection input and registers
---------------------------------

``tgs_det_in`` takes the detection stream into a two-entry buffer behind a
registered ``det_ready``, so the stream can move one word a clock. It decodes
the packet at the head of the buffer. A detection issues only in DETECT and
while ``detect_credit`` is 1. The clock in which ``frame_end`` is 1 counts
as outside DETECT, since the phase register leaves DETECT only at the next
edge. A detection or frame end that waits outside DETECT holds back the
packets behind it, and ``det_ready`` stays 0 while the next phase is
CLEAR. A register read waits one clock after a register write,
so that its reply carries the written value. ``tgs_det_in`` also numbers the
detections of a frame and counts those between issue and ranking.

The signals of this group are listed in the table below.

======================  =====  ============  ================  =====================================================
Signal                  Bits   From          To                Meaning
======================  =====  ============  ================  =====================================================
``issue_valid``         1      tgs_det_in    fetch, claim      One clock for each detection issued
``issue_range``         11     tgs_det_in    tgs_fetch         Detection range
``issue_doppler``       10     tgs_det_in    tgs_fetch         Detection Doppler
``issue_azimuth``       10     tgs_det_in    tgs_fetch         Detection azimuth
``issue_number``        15     tgs_det_in    tgs_fetch         Detection number, 0 at the first detection of DETECT
``detect_credit``       1      tgs_claim     tgs_det_in        Register output, a detection may issue
``frame_end``           1      tgs_det_in    tgs_frame         One clock when a frame end is taken in DETECT
``pipe_empty``          1      tgs_det_in    tgs_frame         No detection between issue and ``rank_valid``
``detection_count``     15     tgs_det_in    tgs_frame         Detections of the frame, for the frame-done record
``csr_write``           1      tgs_det_in    tgs_csr           One clock for each register write
``csr_addr``            8      tgs_det_in    tgs_csr           Write address
``csr_wdata``           16     tgs_det_in    tgs_csr           Write data, bits 15:0 of the packet
``read_request``        1      tgs_det_in    tgs_csr           Register read at the head of the buffer
``read_addr``           8      tgs_det_in    tgs_csr           Read address
``reply_valid``         1      tgs_csr       tgs_out           Equal to ``read_request``
``reply_record``        48     tgs_csr       tgs_out           Status reply record
``reply_grant``         1      tgs_out       tgs_det_in        The reply is written, the read packet leaves
``gate_active``         16     tgs_csr       lanes, claim      Gate of the current frame
``overflow_inc``        1      tgs_bin       tgs_csr           One clock for each track not stored
``release_inc``         1      tgs_claim     tgs_csr           One clock for each holding entry released
``queue_used``          5      tgs_claim     tgs_csr           Retry queue entries not free, for STATUS
``frame_number``        16     tgs_csr       tgs_frame         FRAME register, for the frame-done record
======================  =====  ============  ================  =====================================================

``tgs_csr`` keeps the written gate and loads ``gate_active`` from it at
``detect_start``. It clears RELEASES at the same pulse.

4.2 Frame control
-----------------

``tgs_frame`` holds the phase register and starts the sequences of each
phase. CLEAR starts its clear sequencers only while ``bin_idle`` is 1, because
a load flushed in LOAD may still be writing a tag word. DRAIN ends once
``pipe_empty`` and ``claim_idle`` have both held for two clocks, so that a
detection passing from the ranking into the claim unit is not missed. The
signals of this group are listed in the table below.

======================  =====  ============  ================  =====================================================
Signal                  Bits   From          To                Meaning
======================  =====  ============  ================  =====================================================
``phase``               3      tgs_frame     det_in, csr, bin  Phase code of the interface specification
``entering_clear``      1      tgs_frame     tgs_det_in        The next phase is CLEAR
``detect_start``        1      tgs_frame     det_in, csr       One clock at the entry to DETECT
``claim_clear_start``   1      tgs_frame     tgs_claim         One clock, clear the claim table
``tags_clear_start``    1      tgs_frame     tgs_tags          One clock at the start of CLEAR and of READOUT
``readout_start``       1      tgs_frame     tgs_claim         One clock at the entry to READOUT
``claim_clear_done``    1      tgs_claim     tgs_frame         One clock after the last clearing write
``tags_clear_done``     1      tgs_tags      tgs_frame         One clock after address 255 of the tag macros
``readout_done``        1      tgs_claim     tgs_frame         One clock after the last claim entry is cleared
``claim_idle``          1      tgs_claim     tgs_frame         No detection or claim in the unit, no waiting entry
``load_done``           1      tgs_bin       tgs_frame         The ``last`` word and every earlier write are done
``load_flush``          1      tgs_trk_cdc   tgs_frame         One clock when a load reset is seen
``bin_idle``            1      tgs_bin       tgs_frame         No word in the binning pipeline
``frame_done``          1      tgs_frame     tgs_csr           The frame-done record is written
======================  =====  ============  ================  =====================================================

4.3 Load crossing and binning
-----------------------------

``tgs_trk_cdc`` holds the clk_trk input register and a FIFO of 8 words of
96 bits (bits 111:96 of a load word are not stored), with Gray pointers and
the flush handshake of the specification, section 4.1. The core keeps its
acknowledge raised while the phase is CLEAR (``core_hold``), so ``trk_ready``
stays 0 through CLEAR.

``tgs_bin`` pops the FIFO in LOAD only. It reads the tag word of the track's
cell, takes the word from the capture register of that bank's tag macro two
clocks later, picks the first empty slot and writes the tag word and the slot
geometry. When a younger word of the same cell was read before that write,
the decided tag word is forwarded over its read data. A word is not popped while the word ahead of it is
in the decide stage, so no tag read falls in a clock with a tag write, and
binning takes two clocks a track. Each bank tile registers the geometry port,
so the geometry macro is written one clock after the tag macro. ``load_done``
waits for that write and for the overflow records of the load.

The signals of this group are listed in the table below.

======================  =====  ============  ================  =====================================================
Signal                  Bits   From          To                Meaning
======================  =====  ============  ================  =====================================================
``load_valid``          1      tgs_trk_cdc   tgs_bin           A load word is at the FIFO output
``load_data``           96     tgs_trk_cdc   tgs_bin           Load word, bits 95:0
``load_pop``            1      tgs_bin       tgs_trk_cdc       The word is taken
``core_hold``           1      top           tgs_trk_cdc       Phase is CLEAR
``tag_read``            1      tgs_bin       tgs_tags          Read the tag word at ``tag_bank``, ``tag_addr``
``tag_write``           1      tgs_bin       tgs_tags          Write ``tag_wdata`` there
``tag_bank``            2      tgs_bin       tgs_tags          Bank of the cell
``tag_addr``            8      tgs_bin       tgs_tags          Address of the cell
``tag_wdata``           30     tgs_bin       tgs_tags          Three slot tags
``tag_data``            4x30   tgs_tags      bin, rank         Capture register of each tag macro
``geom_write``          4      tgs_bin       tgs_bank          Write enable, one a bank
``geom_addr``           8      tgs_bin       tgs_bank          Cell address, shared by the four banks
``geom_slot``           2      tgs_bin       tgs_bank          Slot to write
``geom_data``           85     tgs_bin       tgs_bank          Slot geometry, shared by the four banks
``overflow_valid``      1      tgs_bin       tgs_out           A cell overflow record is queued
``overflow_data``       48     tgs_bin       tgs_out           The record
``overflow_grant``      1      tgs_out       tgs_bin           The record is written
======================  =====  ============  ================  =====================================================

The tag store has no read port of its own for binning. Binning selects the
capture register of the cell's bank, because each capture register holds the
last read of its macro.

4.4 Candidate fetch, bank tiles, tag store and lanes
----------------------------------------------------

``tgs_fetch`` forms the four cell addresses and masks the cells beyond the
range axis by leaving their ``bank_read`` at 0. It delays the detection fields
to cycle 4 and keeps the last stage once a tile, so each copy drives only the
three lanes of its tile, and it carries the detection number to the ranking.
``tgs_tags`` delays the bank addresses by six clocks and reads the tag macros
at edge 9, so the tag data is captured at cycle 10 with the lane results. A
bank that was not read gives ``tag_valid`` 0 and no candidates. The signals
of this group are listed in the table below.

======================  =====  ============  ================  =====================================================
Signal                  Bits   From          To                Meaning
======================  =====  ============  ================  =====================================================
``bank_read``           4      tgs_fetch     bank, tags        Cell of the bank is on the grid and is read
``bank_addr``           4x8    tgs_fetch     bank, tags        Cell address in each bank
``detect_valid``        4      tgs_fetch     lanes             Detection fields valid, one a tile
``detect_range``        4x11   tgs_fetch     lanes             Detection range, one copy a tile
``detect_doppler``      4x10   tgs_fetch     lanes             Detection Doppler, one copy a tile
``detect_azimuth``      4x10   tgs_fetch     lanes             Detection azimuth, one copy a tile
``slot_geometry``       3x85   tgs_bank      lanes             Capture registers of one bank, by slot
``lane_d2``             12x16  lanes         tgs_rank          d2 of candidate ``3*bank+slot``
``lane_pass``           12     lanes         tgs_rank          Candidate passes the gate
``tag_valid``           4      tgs_tags      tgs_rank          The tag capture register holds this detection's cell
``result_valid``        1      tgs_fetch     tgs_rank          A detection's lane results are present
``result_number``       15     tgs_fetch     tgs_rank          Its detection number
======================  =====  ============  ================  =====================================================

With L = 12, lane (b, s) takes slot s of bank b and reads only the capture
registers and the field copy of tile b. ``gate_active`` does not change while
detections are in the lanes, because it loads only at the entry to DETECT.

``tgs_tags`` also holds the clear sequencer. ``tags_clear_start`` starts 256
writes of 0 to all four macros, followed by ``tags_clear_done``. Clear,
binning and detection reads belong to different phases.

4.5 Ranking and claim
---------------------

``tgs_rank`` registers in stage 1 the pairwise order of the 12 distances, the
tracks and distances, and a pass bit for each candidate that passes the gate
and whose slot holds a track. Stage 2 selects the three nearest in order, with
equal distances going to the lower candidate index. The claim unit is
specified in the TGS Claim Unit note. Its signals to the other units are
listed in the table below.

======================  =====  ============  ================  =====================================================
Signal                  Bits   From          To                Meaning
======================  =====  ============  ================  =====================================================
``rank_valid``          1      tgs_rank      claim, det_in     One clock for each ranked detection
``rank_number``         15     tgs_rank      tgs_claim         Detection number
``rank_count``          2      tgs_rank      tgs_claim         Kept candidates, 0 to 3
``rank_track``          3x8    tgs_rank      tgs_claim         Kept tracks in distance order
``rank_d2``             3x16   tgs_rank      tgs_claim         Their distances
``out_free``            5      tgs_out       tgs_claim         Free output FIFO entries, register output
``claim_reserved``      3      tgs_claim     tgs_out           Claims in cycles 13 to 16
``claim_rec_valid``     1      tgs_claim     tgs_out           Unassociated record from the compare
``claim_rec_data``      48     tgs_claim     tgs_out           The record
``side_request``        1      tgs_claim     tgs_out           Unassociated record at issue, or association
``side_record``         48     tgs_claim     tgs_out           The record
``side_grant``          1      tgs_out       tgs_claim         The side record is written
======================  =====  ============  ================  =====================================================

``detect_credit`` is 1 while the issue FIFO fill, the detections between
``issue_valid`` and ``rank_valid`` and a margin of 5 come to at most 16.

4.6 Output
----------

``tgs_out`` holds the 16-record output FIFO and the registered ``out_valid``
and ``out_data``. It writes the claim record without a handshake, and in the
same clock it can write one side record. It grants at most one side request
a clock, in the fixed priority claim side record, status reply, cell
overflow, frame done, and only while ``out_free >= claim_reserved + 2``. The
claim unit issues under the same condition. The grant goes straight to the
source (``side_grant``, ``reply_grant``, ``overflow_grant``,
``done_grant``).

5. Wrappers
===========

Every macro and special cell sits behind a wrapper, as listed in the table
below. The scan enable ``scan_en`` reaches every clock gate, and
``test_mode`` reaches the SRAM wrappers and the reset synchronizers.

========================  ===========================================================================
Wrapper                   Contents
========================  ===========================================================================
``tgs_sram_256x64``       RM_IHPSG13_1P_256x64_c2_bm_bist, A_DLY 1, BIST inputs 0, enable off in test mode
``tgs_sram_256x32``       RM_IHPSG13_1P_256x32_c2_bm_bist, likewise
``tgs_sram_2p_256x32``    RM_IHPSG13_2P_256x32_c2_bm_bist, port A read, port B write, likewise
``tgs_clock_gate``        sg13g2_slgcp_1, GATE from the enable, SCE from ``scan_en``
``tgs_sync``              Two-flop synchronizer of one bit, reset value set by a parameter
``tgs_reset_sync``        Asynchronous assert, two-flop release, pin used directly in test mode
========================  ===========================================================================
