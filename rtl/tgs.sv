// ============================================================================
// tgs.sv: track-gated detection selector, top level
// ============================================================================

module tgs
  import tgs_pkg::*;
#(
  parameter int GATE_LANES = 12
) (
  // Detection and configuration stream
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                det_valid,
  output logic                det_ready,
  input  logic [DET_W-1:0]    det_data,

  // Prediction load
  input  logic                clk_trk,
  input  logic                rst_trk_n,
  input  logic                trk_valid,
  output logic                trk_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TRK_W-1:0]    trk_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Association output
  output logic                out_valid,
  input  logic                out_ready,
  output logic [RECORD_W-1:0] out_data,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  localparam int LANE_CANDIDATES = CANDIDATES / GATE_LANES;
  localparam int LOAD_W          = LAST_BIT + 1;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic trk_rst_n;

  tgs_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tgs_reset_sync u_trk_reset (
    .clk       (clk_trk),
    .rst_pin_n (rst_trk_n),
    .test_mode (test_mode),
    .rst_n     (trk_rst_n)
  );

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Frame control
  logic [2:0]                          phase;
  logic                                entering_clear;
  logic                                detect_start;
  logic                                claim_clear_start;
  logic                                tags_clear_start;
  logic                                readout_start;
  logic                                frame_end;
  logic                                pipe_empty;
  logic                                frame_done;
  logic [DETNUM_W-1:0]                 detection_count;
  logic [15:0]                         frame_number;

  // Detection issue
  logic                                detect_credit;
  logic                                issue_valid;
  logic [RANGE_W-1:0]                  issue_range;
  logic [DOPPLER_W-1:0]                issue_doppler;
  logic [AZIMUTH_W-1:0]                issue_azimuth;
  logic [DETNUM_W-1:0]                 issue_number;

  // Register access
  logic                                csr_write;
  logic [7:0]                          csr_addr;
  logic [DIST_W-1:0]                   csr_wdata;
  logic                                read_request;
  logic [7:0]                          read_addr;
  logic [DIST_W-1:0]                   gate_active;

  // Load and binning
  logic                                load_valid;
  logic [LOAD_W-1:0]                   load_data;
  logic                                load_pop;
  logic                                load_flush;
  logic                                load_done;
  logic                                bin_idle;
  logic                                tag_read;
  logic                                tag_write;
  logic [1:0]                          tag_bank;
  logic [ADDR_W-1:0]                   tag_addr;
  logic [SLOTS*TAG_W-1:0]              tag_wdata;
  logic [BANKS-1:0]                    geom_write;
  logic [ADDR_W-1:0]                   geom_addr;
  logic [1:0]                          geom_slot;
  logic [GEOM_W-1:0]                   geom_data;
  logic                                tags_clear_done;

  // Candidate fetch, lanes and ranking
  logic [BANKS-1:0]                    bank_read;
  logic [BANKS-1:0][ADDR_W-1:0]        bank_addr;
  logic [BANKS-1:0]                    detect_valid;
  logic [BANKS-1:0][RANGE_W-1:0]       detect_range;
  logic [BANKS-1:0][DOPPLER_W-1:0]     detect_doppler;
  logic [BANKS-1:0][AZIMUTH_W-1:0]     detect_azimuth;
  logic                                result_valid;
  logic [DETNUM_W-1:0]                 result_number;
  logic [BANKS-1:0][SLOTS-1:0][GEOM_W-1:0] bank_geometry;
  logic [CANDIDATES-1:0]               candidate_pass;
  logic [CANDIDATES-1:0][DIST_W-1:0]   candidate_d2;
  logic [BANKS-1:0]                    tag_valid;
  logic [BANKS-1:0][SLOTS*TAG_W-1:0]   tag_data;
  logic                                rank_valid;
  logic [DETNUM_W-1:0]                 rank_number;
  logic [1:0]                          rank_count;
  logic [KEPT-1:0][TRACK_W-1:0]        rank_track;
  logic [KEPT-1:0][DIST_W-1:0]         rank_d2;

  // Claim and output
  logic [2:0]                          claim_reserved;
  logic                                claim_idle;
  logic                                claim_clear_done;
  logic                                readout_done;
  logic                                release_inc;
  logic [4:0]                          queue_used;
  logic                                claim_record_valid;
  logic [RECORD_W-1:0]                 claim_record_data;
  logic                                claim_side_valid;
  logic [RECORD_W-1:0]                 claim_side_data;
  logic                                claim_side_grant;
  logic                                reply_valid;
  logic [RECORD_W-1:0]                 reply_record;
  logic                                reply_grant;
  logic                                overflow_inc;
  logic                                overflow_valid;
  logic [RECORD_W-1:0]                 overflow_data;
  logic                                overflow_grant;
  logic                                done_valid;
  logic [RECORD_W-1:0]                 done_data;
  logic                                done_grant;
  logic [4:0]                          out_free;

  // ==========================================================================
  // Detection input, registers and frame control
  // ==========================================================================

  tgs_det_in #(
    .GATE_LANES (GATE_LANES)
  ) u_det_in (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .det_valid       (det_valid),
    .det_ready       (det_ready),
    .det_data        (det_data),
    .phase           (phase),
    .entering_clear  (entering_clear),
    .detect_start    (detect_start),
    .frame_end       (frame_end),
    .pipe_empty      (pipe_empty),
    .detection_count (detection_count),
    .detect_credit   (detect_credit),
    .issue_valid     (issue_valid),
    .issue_range     (issue_range),
    .issue_doppler   (issue_doppler),
    .issue_azimuth   (issue_azimuth),
    .issue_number    (issue_number),
    .rank_valid      (rank_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .read_grant      (reply_grant)
  );

  tgs_csr #(
    .GATE_LANES (GATE_LANES)
  ) u_csr (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .read_request (read_request),
    .read_addr    (read_addr),
    .reply_valid  (reply_valid),
    .reply_record (reply_record),
    .detect_start (detect_start),
    .frame_done   (frame_done),
    .overflow_inc (overflow_inc),
    .release_inc  (release_inc),
    .phase        (phase),
    .queue_used   (queue_used),
    .gate_active  (gate_active),
    .frame_number (frame_number)
  );

  tgs_frame u_frame (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .load_done         (load_done),
    .load_flush        (load_flush),
    .bin_idle          (bin_idle),
    .frame_end         (frame_end),
    .pipe_empty        (pipe_empty),
    .claim_idle        (claim_idle),
    .claim_clear_done  (claim_clear_done),
    .tags_clear_done   (tags_clear_done),
    .readout_done      (readout_done),
    .phase             (phase),
    .entering_clear    (entering_clear),
    .detect_start      (detect_start),
    .claim_clear_start (claim_clear_start),
    .tags_clear_start  (tags_clear_start),
    .readout_start     (readout_start),
    .detection_count   (detection_count),
    .frame_number      (frame_number),
    .done_valid        (done_valid),
    .done_data         (done_data),
    .done_grant        (done_grant),
    .frame_done        (frame_done)
  );

  // ==========================================================================
  // Prediction load and binning
  // ==========================================================================

  // The core holds the load side stopped through CLEAR
  tgs_trk_cdc u_trk_cdc (
    .scan_en    (scan_en),
    .clk_trk    (clk_trk),
    .rst_trk_n  (trk_rst_n),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_word   (trk_data[LOAD_W-1:0]),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .core_hold  (phase == PHASE_CLEAR),
    .load_valid (load_valid),
    .load_data  (load_data),
    .load_pop   (load_pop),
    .load_flush (load_flush)
  );

  tgs_bin u_bin (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .load_pop       (load_pop),
    .tag_read       (tag_read),
    .tag_write      (tag_write),
    .tag_bank       (tag_bank),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata),
    .tag_data       (tag_data),
    .geom_write     (geom_write),
    .geom_addr      (geom_addr),
    .geom_slot      (geom_slot),
    .geom_data      (geom_data),
    .overflow_inc   (overflow_inc),
    .overflow_valid (overflow_valid),
    .overflow_data  (overflow_data),
    .overflow_grant (overflow_grant),
    .load_done      (load_done),
    .bin_idle       (bin_idle)
  );

  // ==========================================================================
  // Candidate fetch and grid store
  // ==========================================================================

  tgs_fetch #(
    .GATE_LANES (GATE_LANES)
  ) u_fetch (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_range    (issue_range),
    .issue_doppler  (issue_doppler),
    .issue_azimuth  (issue_azimuth),
    .issue_number   (issue_number),
    .bank_read      (bank_read),
    .bank_addr      (bank_addr),
    .detect_valid   (detect_valid),
    .detect_range   (detect_range),
    .detect_doppler (detect_doppler),
    .detect_azimuth (detect_azimuth),
    .result_valid   (result_valid),
    .result_number  (result_number)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tgs_bank u_bank (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .bank_read     (bank_read[bank]),
      .bank_addr     (bank_addr[bank]),
      .slot_geometry (bank_geometry[bank]),
      .geom_write    (geom_write[bank]),
      .geom_addr     (geom_addr),
      .geom_slot     (geom_slot),
      .geom_data     (geom_data)
    );
  end

  tgs_tags #(
    .GATE_LANES (GATE_LANES)
  ) u_tags (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bank_read   (bank_read),
    .bank_addr   (bank_addr),
    .tag_valid   (tag_valid),
    .tag_data    (tag_data),
    .tag_read    (tag_read),
    .tag_write   (tag_write),
    .tag_bank    (tag_bank),
    .tag_addr    (tag_addr),
    .tag_wdata   (tag_wdata),
    .clear_start (tags_clear_start),
    .clear_done  (tags_clear_done)
  );

  // ==========================================================================
  // Gate lanes and ranking
  // ==========================================================================

  // Candidate 3*bank+slot goes to lane candidate / LANE_CANDIDATES, so with
  // twelve lanes lane (b, s) reads only the capture registers and the
  // detection field copy of bank b.
  for (genvar lane = 0; lane < GATE_LANES; lane++) begin : g_lane
    localparam int LANE_BANK = lane * LANE_CANDIDATES / SLOTS;

    logic [LANE_CANDIDATES-1:0][GEOM_W-1:0] lane_geometry;
    logic [LANE_CANDIDATES-1:0][DIST_W-1:0] lane_d2;
    logic [LANE_CANDIDATES-1:0]             lane_pass;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                                   lane_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar index = 0; index < LANE_CANDIDATES; index++) begin : g_candidate
      localparam int CANDIDATE = lane * LANE_CANDIDATES + index;

      assign lane_geometry[index]      = bank_geometry[CANDIDATE / SLOTS][CANDIDATE % SLOTS];
      assign candidate_d2[CANDIDATE]   = lane_d2[index];
      assign candidate_pass[CANDIDATE] = lane_pass[index];
    end

    tgs_lane #(
      .LANE_CANDIDATES (LANE_CANDIDATES)
    ) u_lane (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .detect_valid   (detect_valid[LANE_BANK]),
      .detect_range   (detect_range[LANE_BANK]),
      .detect_doppler (detect_doppler[LANE_BANK]),
      .detect_azimuth (detect_azimuth[LANE_BANK]),
      .slot_geometry  (lane_geometry),
      .gate_active    (gate_active),
      .lane_valid     (lane_valid),
      .lane_d2        (lane_d2),
      .lane_pass      (lane_pass)
    );
  end

  tgs_rank u_rank (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_number (result_number),
    .lane_pass     (candidate_pass),
    .lane_d2       (candidate_d2),
    .tag_valid     (tag_valid),
    .tag_data      (tag_data),
    .rank_valid    (rank_valid),
    .rank_number   (rank_number),
    .rank_count    (rank_count),
    .rank_track    (rank_track),
    .rank_d2       (rank_d2)
  );

  // ==========================================================================
  // Claim table
  // ==========================================================================

  tgs_claim u_claim (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .rank_valid        (rank_valid),
    .rank_number       (rank_number),
    .rank_count        (rank_count),
    .rank_track        (rank_track),
    .rank_d2           (rank_d2),
    .issue_valid       (issue_valid),
    .gate_active       (gate_active),
    .out_free          (out_free),
    .clear_start       (claim_clear_start),
    .readout_start     (readout_start),
    .detect_credit     (detect_credit),
    .claim_reserved    (claim_reserved),
    .claim_idle        (claim_idle),
    .clear_done        (claim_clear_done),
    .readout_done      (readout_done),
    .release_inc       (release_inc),
    .queue_used        (queue_used),
    .claim_rec_valid   (claim_record_valid),
    .claim_rec_data    (claim_record_data),
    .side_request      (claim_side_valid),
    .side_record       (claim_side_data),
    .side_grant        (claim_side_grant)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  tgs_out #(
    .RESERVED_W (3)
  ) u_out (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .claim_record_valid (claim_record_valid),
    .claim_record_data  (claim_record_data),
    .claim_reserved     (claim_reserved),
    .claim_side_valid   (claim_side_valid),
    .claim_side_data    (claim_side_data),
    .claim_side_grant   (claim_side_grant),
    .reply_valid        (reply_valid),
    .reply_data         (reply_record),
    .reply_grant        (reply_grant),
    .overflow_valid     (overflow_valid),
    .overflow_data      (overflow_data),
    .overflow_grant     (overflow_grant),
    .done_valid         (done_valid),
    .done_data          (done_data),
    .done_grant         (done_grant),
    .out_free           (out_free)
  );

endmodule
