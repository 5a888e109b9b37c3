// ============================================================================
// tgs_claim.sv: claim table, issue FIFO and retry queue
// ============================================================================

module tgs_claim
  import tgs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         clear_start,
  input  logic                         readout_start,
  output logic                         clear_done,
  output logic                         readout_done,
  output logic                         claim_idle,

  input  logic                         issue_valid,
  output logic                         detect_credit,

  input  logic                         rank_valid,
  input  logic [DETNUM_W-1:0]          rank_number,
  input  logic [1:0]                   rank_count,
  input  logic [KEPT-1:0][TRACK_W-1:0] rank_track,
  input  logic [KEPT-1:0][DIST_W-1:0]  rank_d2,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [DIST_W-1:0]            gate_active,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [4:0]                   out_free,
  output logic [2:0]                   claim_reserved,
  output logic                         claim_rec_valid,
  output logic [RECORD_W-1:0]          claim_rec_data,
  output logic                         side_request,
  output logic [RECORD_W-1:0]          side_record,
  input  logic                         side_grant,

  output logic                         release_inc,
  output logic [4:0]                   queue_used
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int FIFO_DEPTH    = 16;
  localparam int FIFO_PTR_W    = 4;
  localparam int ENTRIES       = 16;
  localparam int ENTRY_W       = 4;
  localparam int AGE_BITS      = ENTRIES * (ENTRIES - 1) / 2;
  localparam int LANE_COUNT_W  = 5;

  // Detections between acceptance and the lane count, plus those that
  // det_in can still accept while the credit falls, plus one
  localparam int CREDIT_MARGIN = 5;

  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_FLIGHT  = 2'd1;
  localparam logic [1:0] ENTRY_HOLDING = 2'd2;
  localparam logic [1:0] ENTRY_WAITING = 2'd3;

  localparam int WORD_VALID = 31;

  function automatic int age_index(int older, int younger);
    return older * (2 * ENTRIES - older - 1) / 2 + (younger - older - 1);
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Lane count and credit
  logic [LANE_COUNT_W-1:0]             lane_count;
  logic [LANE_COUNT_W-1:0]             lane_count_next;

  // Issue FIFO
  logic [FIFO_DEPTH-1:0][DETNUM_W-1:0]          fifo_number;
  logic [FIFO_DEPTH-1:0][1:0]                   fifo_count;
  logic [FIFO_DEPTH-1:0][KEPT-1:0][TRACK_W-1:0] fifo_track;
  logic [FIFO_DEPTH-1:0][KEPT-1:0][DIST_W-1:0]  fifo_d2;
  logic [FIFO_PTR_W-1:0]               fifo_read_ptr;
  logic [FIFO_PTR_W-1:0]               fifo_write_ptr;
  logic [FIFO_PTR_W:0]                 fifo_fill;
  logic [FIFO_PTR_W:0]                 fifo_fill_next;
  logic                                fifo_empty;
  logic                                fifo_push;
  logic                                fifo_pop;

  // Head of the issue FIFO, or the ranking output when it is empty
  logic                                head_valid;
  logic [DETNUM_W-1:0]                 head_number;
  logic [1:0]                          head_count;
  logic [KEPT-1:0][TRACK_W-1:0]        head_track;
  logic [KEPT-1:0][DIST_W-1:0]         head_d2;
  logic                                head_taken;
  logic                                head_unassociated;

  // Retry queue
  logic [ENTRIES-1:0][1:0]             entry_state;
  logic [ENTRIES-1:0][DETNUM_W-1:0]    entry_number;
  logic [ENTRIES-1:0]                  entry_two_left;
  logic [ENTRIES-1:0][1:0][TRACK_W-1:0] entry_track;
  logic [ENTRIES-1:0][1:0][DIST_W-1:0] entry_d2;
  logic [AGE_BITS-1:0]                 entry_older;

  logic [ENTRIES-1:0]                  entry_free;
  logic [ENTRIES-1:0]                  entry_holding;
  logic [ENTRIES-1:0]                  entry_waiting;
  logic [ENTRIES-1:0]                  entry_flight;
  logic [ENTRIES-1:0]                  oldest_holding;
  logic [ENTRIES-1:0]                  first_free;
  logic [ENTRIES-1:0]                  first_waiting;
  logic [ENTRIES-1:0]                  reserve_select;
  logic [ENTRIES-1:0]                  retry_select;
  logic [ENTRIES-1:0]                  release_select;
  logic [ENTRY_W-1:0]                  reserve_index;
  logic [ENTRY_W-1:0]                  retry_index;
  logic [DETNUM_W-1:0]                 retry_number;
  logic [TRACK_W-1:0]                  retry_track;
  logic [DIST_W-1:0]                   retry_d2;
  logic                                retry_two_left;
  logic                                any_free;
  logic                                any_holding;
  logic                                any_waiting;
  logic [4:0]                          entries_used;

  // Issue decision
  logic                                head_ready;
  logic                                room;
  logic                                busy;
  logic                                issue_new;
  logic                                issue_retry;
  logic                                needs_entry;

  // Cycle 13: issued claim
  logic                                issued_valid;
  logic [DETNUM_W-1:0]                 issued_number;
  logic [TRACK_W-1:0]                  issued_track;
  logic [DIST_W-1:0]                   issued_d2;
  logic                                issued_has_entry;
  logic [ENTRY_W-1:0]                  issued_entry;

  // Cycle 14: table read
  logic                                reading_valid;
  logic [DETNUM_W-1:0]                 reading_number;
  logic [TRACK_W-1:0]                  reading_track;
  logic [DIST_W-1:0]                   reading_d2;
  logic                                reading_has_entry;
  logic [ENTRY_W-1:0]                  reading_entry;

  // Cycle 15: read data captured
  logic [31:0]                         table_read_data;
  logic [31:0]                         captured_word;
  logic                                captured_valid;
  logic [DETNUM_W-1:0]                 captured_number;
  logic [TRACK_W-1:0]                  captured_track;
  logic [DIST_W-1:0]                   captured_d2;
  logic                                captured_has_entry;
  logic [ENTRY_W-1:0]                  captured_entry;

  // Cycle 15: matches against the claims ahead, for the compare
  logic                                forward_written1_next;
  logic                                forward_written2_next;
  logic [ENTRIES-1:0]                  captured_entry_match;
  logic                                decision_same_track;
  logic                                wins_over_decision;
  logic                                wins_over_written1;
  logic                                wins_over_written2;
  logic [ENTRIES-1:0]                  decision_entry_match;
  logic [ENTRIES-1:0]                  written1_entry_match;
  logic [ENTRIES-1:0]                  written2_entry_match;

  // Cycle 16: compare and forward
  logic                                forward_decision;
  logic                                forward_written1;
  logic                                forward_written2;
  logic                                forwarded;
  logic                                holder_valid;
  logic [DETNUM_W-1:0]                 holder_number;
  logic                                wins_forwarded;
  logic                                wins_over_word;
  logic                                claim_wins;
  logic                                displaces;
  logic [ENTRIES-1:0]                  word_entry_match;
  logic [ENTRIES-1:0]                  forwarded_entry_match;
  logic [ENTRIES-1:0]                  holder_entry_match;
  logic [ENTRIES-1:0]                  holder_match;
  logic                                holder_retries;
  logic                                record_valid_next;
  logic [DETNUM_W-1:0]                 record_number_next;

  // Cycle 17: table write, and the two writes before it
  logic                                decision_valid;
  logic                                decision_write;
  logic [TRACK_W-1:0]                  decision_track;
  logic [DETNUM_W-1:0]                 decision_number;
  logic [DIST_W-1:0]                   decision_d2;
  logic                                decision_record_valid;
  logic [DETNUM_W-1:0]                 decision_record_number;
  logic                                written1_valid;
  logic [TRACK_W-1:0]                  written1_track;
  logic [DETNUM_W-1:0]                 written1_number;
  logic [DIST_W-1:0]                   written1_d2;
  logic [DETNUM_W-1:0]                 written2_number;

  // Clear and readout
  logic                                clearing;
  logic [ADDR_W-1:0]                   clear_addr;
  logic                                readout_active;
  logic [ADDR_W:0]                     readout_addr;
  logic                                readout_read;
  logic                                readout_fetch_valid;
  logic [ADDR_W-1:0]                   readout_fetch_addr;
  logic                                readout_check_valid;
  logic [ADDR_W-1:0]                   readout_check_addr;
  logic                                readout_consume;
  logic                                readout_stall;
  logic                                readout_write_valid;
  logic [ADDR_W-1:0]                   readout_write_addr;

  // Table ports
  logic                                table_read_enable;
  logic [ADDR_W-1:0]                   table_read_addr;
  logic                                table_write_enable;
  logic [ADDR_W-1:0]                   table_write_addr;
  logic [31:0]                         table_write_data;

  // ==========================================================================
  // Claim table
  // ==========================================================================

  assign table_read_enable = issued_valid | readout_read;
  assign table_read_addr   = readout_active ? readout_addr[ADDR_W-1:0] : issued_track;

  assign table_write_enable = clearing | readout_write_valid | (decision_valid & decision_write);

  always_comb begin
    table_write_addr = decision_track;
    table_write_data = {1'b1, decision_number, decision_d2};
    if (clearing) begin
      table_write_addr = clear_addr;
      table_write_data = '0;
    end else if (readout_write_valid) begin
      table_write_addr = readout_write_addr;
      table_write_data = '0;
    end
  end

  tgs_sram_2p_256x32 u_table (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data)
  );

  // Read data goes straight into this register, because the macro's access
  // time leaves no room for logic in the read cycle.
  always_ff @(posedge clk) begin
    captured_word <= table_read_data;
  end

  // ==========================================================================
  // Lane count and detect credit
  // ==========================================================================

  always_comb begin
    lane_count_next = lane_count;
    if (issue_valid && !rank_valid) begin
      lane_count_next = lane_count + 1'b1;
    end else if (!issue_valid && rank_valid) begin
      lane_count_next = lane_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_count    <= '0;
      detect_credit <= 1'b0;
    end else begin
      lane_count    <= lane_count_next;
      detect_credit <= (7'(fifo_fill_next) + 7'(lane_count_next) + 7'(CREDIT_MARGIN))
                       <= 7'(FIFO_DEPTH);
    end
  end

  // ==========================================================================
  // Issue FIFO
  // ==========================================================================

  assign fifo_empty = (fifo_fill == '0);

  always_comb begin
    if (fifo_empty) begin
      head_valid  = rank_valid;
      head_number = rank_number;
      head_count  = rank_count;
      head_track  = rank_track;
      head_d2     = rank_d2;
    end else begin
      head_valid  = 1'b1;
      head_number = fifo_number[fifo_read_ptr];
      head_count  = fifo_count[fifo_read_ptr];
      head_track  = fifo_track[fifo_read_ptr];
      head_d2     = fifo_d2[fifo_read_ptr];
    end
  end

  assign head_unassociated = head_valid && (head_count == 2'd0) && !readout_active;
  assign head_taken        = issue_new || (head_unassociated && side_grant);

  assign fifo_pop  = head_taken && !fifo_empty;
  assign fifo_push = rank_valid && !(fifo_empty && head_taken);

  always_comb begin
    fifo_fill_next = fifo_fill;
    if (fifo_push && !fifo_pop) begin
      fifo_fill_next = fifo_fill + 1'b1;
    end else if (!fifo_push && fifo_pop) begin
      fifo_fill_next = fifo_fill - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_ptr  <= '0;
      fifo_write_ptr <= '0;
      fifo_fill      <= '0;
    end else if (clear_start) begin
      fifo_read_ptr  <= '0;
      fifo_write_ptr <= '0;
      fifo_fill      <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 1'b1;
      end
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 1'b1;
      end
      fifo_fill <= fifo_fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_number[fifo_write_ptr] <= rank_number;
      fifo_count[fifo_write_ptr]  <= rank_count;
      fifo_track[fifo_write_ptr]  <= rank_track;
      fifo_d2[fifo_write_ptr]     <= rank_d2;
    end
  end

  // ==========================================================================
  // Retry queue selection
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i]    = (entry_state[i] == ENTRY_FREE);
      entry_flight[i]  = (entry_state[i] == ENTRY_FLIGHT);
      entry_holding[i] = (entry_state[i] == ENTRY_HOLDING);
      entry_waiting[i] = (entry_state[i] == ENTRY_WAITING);
    end
  end

  assign any_free    = |entry_free;
  assign any_holding = |entry_holding;
  assign any_waiting = |entry_waiting;

  // Lowest free and lowest waiting entry
  always_comb begin
    first_free    = '0;
    first_waiting = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        first_free    = '0;
        first_free[i] = 1'b1;
      end
      if (entry_waiting[i]) begin
        first_waiting    = '0;
        first_waiting[i] = 1'b1;
      end
    end
  end

  // Oldest holding entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_holding[i] = entry_holding[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          oldest_holding[i] &= !entry_holding[j] || entry_older[age_index(i, j)];
        end else if (j < i) begin
          oldest_holding[i] &= !entry_holding[j] || !entry_older[age_index(j, i)];
        end
      end
    end
  end

  assign reserve_select = any_free ? first_free : oldest_holding;
  assign retry_select   = first_waiting;

  always_comb begin
    reserve_index = '0;
    retry_index   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (reserve_select[i]) begin
        reserve_index = ENTRY_W'(i);
      end
      if (retry_select[i]) begin
        retry_index = ENTRY_W'(i);
      end
    end
  end

  // Retry read through the one-hot select
  always_comb begin
    retry_number   = '0;
    retry_track    = '0;
    retry_d2       = '0;
    retry_two_left = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      retry_number   = retry_number | ({DETNUM_W{retry_select[i]}} & entry_number[i]);
      retry_track    = retry_track | ({TRACK_W{retry_select[i]}} & entry_track[i][0]);
      retry_d2       = retry_d2 | ({DIST_W{retry_select[i]}} & entry_d2[i][0]);
      retry_two_left = retry_two_left | (retry_select[i] & entry_two_left[i]);
    end
  end

  // ==========================================================================
  // Issue (cycle 13)
  // ==========================================================================

  assign claim_reserved = 3'(issued_valid) + 3'(reading_valid) + 3'(captured_valid)
                        + 3'(decision_valid);

  assign room        = out_free >= ({2'b00, claim_reserved} + 5'd2);
  assign busy        = clearing || readout_active;
  assign needs_entry = head_count[1];

  assign head_ready  = head_valid && (head_count != 2'd0) && (!needs_entry || any_free || any_holding);
  assign issue_new   = head_ready && room && !busy;
  assign issue_retry = !head_ready && any_waiting && room && !busy;

  assign release_select = (issue_new && needs_entry && !any_free) ? oldest_holding : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue_new || issue_retry;
    end
  end

  // The issue register selects on head_ready, not on issue_new, to keep the
  // output room compare off its data path. Without room nothing issues and
  // the register contents are not used.
  always_ff @(posedge clk) begin
    if (head_ready) begin
      issued_number    <= head_number;
      issued_track     <= head_track[0];
      issued_d2        <= head_d2[0];
      issued_has_entry <= needs_entry;
      issued_entry     <= reserve_index;
    end else begin
      issued_number    <= retry_number;
      issued_track     <= retry_track;
      issued_d2        <= retry_d2;
      issued_has_entry <= retry_two_left;
      issued_entry     <= retry_index;
    end
  end

  // ==========================================================================
  // Table read (cycle 14) and capture (cycle 15)
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_valid  <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      reading_valid  <= issued_valid;
      captured_valid <= reading_valid;
    end
  end

  always_ff @(posedge clk) begin
    reading_number     <= issued_number;
    reading_track      <= issued_track;
    reading_d2         <= issued_d2;
    reading_has_entry  <= issued_has_entry;
    reading_entry      <= issued_entry;
    captured_number    <= reading_number;
    captured_track     <= reading_track;
    captured_d2        <= reading_d2;
    captured_has_entry <= reading_has_entry;
    captured_entry     <= reading_entry;
  end

  // ==========================================================================
  // Compare set-up (cycle 15)
  // ==========================================================================

  // The three claims that this claim's compare forwards from are one stage
  // further on in this cycle, so their track match, rank and queue entry
  // match are registered here and the compare only selects among them.
  assign forward_written1_next = decision_valid && decision_write && (decision_track == reading_track);
  assign forward_written2_next = written1_valid && (written1_track == reading_track);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      captured_entry_match[i] = (entry_number[i] == captured_number);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_written1 <= 1'b0;
      forward_written2 <= 1'b0;
    end else begin
      forward_written1 <= forward_written1_next;
      forward_written2 <= forward_written2_next;
    end
  end

  // An entry match may be up to three clocks old when it is used. Only a
  // reservation rewrites an entry's number, and that entry stays in flight
  // for three clocks, so a stale match is always masked by the holding state.
  always_ff @(posedge clk) begin
    decision_same_track  <= (captured_track == reading_track);
    wins_over_decision   <= {reading_d2, reading_number} < {captured_d2, captured_number};
    wins_over_written1   <= {reading_d2, reading_number} < {decision_d2, decision_number};
    wins_over_written2   <= {reading_d2, reading_number} < {written1_d2, written1_number};
    decision_entry_match <= captured_entry_match;
    written1_entry_match <= decision_entry_match;
    written2_entry_match <= written1_entry_match;
  end

  // ==========================================================================
  // Compare and forward (cycle 16)
  // ==========================================================================

  // The three claims ahead write at or after this claim's read edge, so the
  // word read from the table is stale whenever one of them has the track.
  // A decision that writes is always valid.
  assign forward_decision = decision_write && decision_same_track;
  assign forwarded        = forward_decision || forward_written1 || forward_written2;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      word_entry_match[i] = (entry_number[i] == captured_word[30:16]);
    end
  end

  always_comb begin
    if (forward_decision) begin
      wins_forwarded        = wins_over_decision;
      forwarded_entry_match = decision_entry_match;
    end else if (forward_written1) begin
      wins_forwarded        = wins_over_written1;
      forwarded_entry_match = written1_entry_match;
    end else begin
      wins_forwarded        = wins_over_written2;
      forwarded_entry_match = written2_entry_match;
    end
  end

  always_comb begin
    if (forward_decision) begin
      holder_valid  = 1'b1;
      holder_number = decision_number;
    end else if (forward_written1) begin
      holder_valid  = 1'b1;
      holder_number = written1_number;
    end else if (forward_written2) begin
      holder_valid  = 1'b1;
      holder_number = written2_number;
    end else begin
      holder_valid  = captured_word[WORD_VALID];
      holder_number = captured_word[30:16];
    end
  end

  // The word compare is the slow leg, so it enters at the last select
  assign wins_over_word     = !captured_word[WORD_VALID]
                              || ({captured_d2, captured_number} < {captured_word[15:0], captured_word[30:16]});
  assign claim_wins         = forwarded ? wins_forwarded : wins_over_word;
  assign holder_entry_match = forwarded ? forwarded_entry_match : word_entry_match;
  assign displaces          = captured_valid && claim_wins && holder_valid;

  // Displaced holder in the retry queue; an entry released at issue in this
  // cycle is no longer the holder's, so that holder leaves.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      holder_match[i] = entry_holding[i] && holder_entry_match[i] && !release_select[i];
    end
  end

  assign holder_retries = |holder_match;

  always_comb begin
    record_valid_next  = 1'b0;
    record_number_next = captured_number;
    if (captured_valid && !claim_wins && !captured_has_entry) begin
      record_valid_next = 1'b1;
    end else if (displaces && !holder_retries) begin
      record_valid_next  = 1'b1;
      record_number_next = holder_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid        <= 1'b0;
      decision_write        <= 1'b0;
      decision_record_valid <= 1'b0;
      written1_valid        <= 1'b0;
    end else begin
      decision_valid        <= captured_valid;
      decision_write        <= captured_valid && claim_wins;
      decision_record_valid <= record_valid_next;
      written1_valid        <= decision_valid && decision_write;
    end
  end

  always_ff @(posedge clk) begin
    decision_track         <= captured_track;
    decision_number        <= captured_number;
    decision_d2            <= captured_d2;
    decision_record_number <= record_number_next;
    written1_track         <= decision_track;
    written1_number        <= decision_number;
    written1_d2            <= decision_d2;
    written2_number        <= written1_number;
  end

  assign claim_rec_valid = decision_record_valid;
  assign claim_rec_data  = {RECORD_UNASSOCIATED, decision_record_number, 30'd0};

  // ==========================================================================
  // Retry queue update
  // ==========================================================================

  // gate_active is not used yet. It is brought in so that a distance limit
  // on retries can be added at holder_retries without a port change.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_state <= '0;
    end else if (clear_start || readout_start) begin
      entry_state <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (issue_new && needs_entry && reserve_select[i]) begin
          entry_state[i] <= ENTRY_FLIGHT;
        end else if (issue_retry && retry_select[i]) begin
          entry_state[i] <= entry_two_left[i] ? ENTRY_FLIGHT : ENTRY_FREE;
        end else if (captured_valid && captured_has_entry && (captured_entry == ENTRY_W'(i))) begin
          entry_state[i] <= claim_wins ? ENTRY_HOLDING : ENTRY_WAITING;
        end else if (displaces && holder_match[i]) begin
          entry_state[i] <= ENTRY_WAITING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_new && needs_entry && reserve_select[i]) begin
        entry_number[i]   <= head_number;
        entry_two_left[i] <= (head_count == 2'd3);
        entry_track[i][0] <= head_track[1];
        entry_d2[i][0]    <= head_d2[1];
        entry_track[i][1] <= head_track[2];
        entry_d2[i][1]    <= head_d2[2];
      end else if (issue_retry && retry_select[i]) begin
        entry_two_left[i] <= 1'b0;
        entry_track[i][0] <= entry_track[i][1];
        entry_d2[i][0]    <= entry_d2[i][1];
      end
    end
  end

  // Age order: a reserved entry becomes the youngest. All ones at reset is
  // the order of entry numbers, so one oldest holding entry always exists.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_older <= '1;
    end else if (issue_new && needs_entry) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (reserve_select[i]) begin
            entry_older[age_index(i, j)] <= 1'b0;
          end else if (reserve_select[j]) begin
            entry_older[age_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    entries_used = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entries_used = entries_used + 5'(!entry_free[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_inc <= 1'b0;
      queue_used  <= '0;
    end else begin
      release_inc <= |release_select;
      queue_used  <= entries_used;
    end
  end

  // ==========================================================================
  // Clear
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clearing   <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == '1) begin
          clearing   <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  // A valid word waits at the check stage for its association to be granted.
  // The reads behind it are dropped and its address is read again, because
  // the capture register takes the macro output on every clock.
  assign readout_read    = readout_active && !readout_addr[ADDR_W];
  assign readout_stall   = readout_check_valid && captured_word[WORD_VALID] && !side_grant;
  assign readout_consume = readout_check_valid && !readout_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active      <= 1'b0;
      readout_addr        <= '0;
      readout_fetch_valid <= 1'b0;
      readout_check_valid <= 1'b0;
      readout_write_valid <= 1'b0;
      readout_done        <= 1'b0;
    end else begin
      readout_write_valid <= readout_consume;
      readout_done        <= 1'b0;
      if (readout_start) begin
        readout_active      <= 1'b1;
        readout_addr        <= '0;
        readout_fetch_valid <= 1'b0;
        readout_check_valid <= 1'b0;
      end else if (readout_stall) begin
        readout_addr        <= {1'b0, readout_check_addr};
        readout_fetch_valid <= 1'b0;
        readout_check_valid <= 1'b0;
      end else begin
        readout_fetch_valid <= readout_read;
        readout_check_valid <= readout_fetch_valid;
        if (readout_read) begin
          readout_addr <= readout_addr + 1'b1;
        end
      end
      if (readout_write_valid && (readout_write_addr == '1)) begin
        readout_active <= 1'b0;
        readout_done   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    readout_fetch_addr <= readout_addr[ADDR_W-1:0];
    readout_check_addr <= readout_fetch_addr;
    readout_write_addr <= readout_check_addr;
  end

  // ==========================================================================
  // Side records and idle
  // ==========================================================================

  assign side_request = readout_active ? (readout_check_valid && captured_word[WORD_VALID])
                                       : head_unassociated;

  always_comb begin
    if (readout_active) begin
      side_record = {RECORD_ASSOCIATION, captured_word[30:16], readout_check_addr, 6'd0,
                     captured_word[15:0]};
    end else begin
      side_record = {RECORD_UNASSOCIATED, head_number, 30'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_idle <= 1'b0;
    end else begin
      claim_idle <= fifo_empty && !rank_valid && !issue_valid && (lane_count == '0)
                    && !issued_valid && !reading_valid && !captured_valid && !decision_valid
                    && !(|entry_waiting) && !(|entry_flight);
    end
  end

endmodule
