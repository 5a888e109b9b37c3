// ============================================================================
// tgs_rank.sv: three nearest gated candidates in distance order
// ============================================================================

module tgs_rank
  import tgs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                result_valid,
  input  logic [DETNUM_W-1:0]                 result_number,
  input  logic [CANDIDATES-1:0]               lane_pass,
  input  logic [CANDIDATES-1:0][DIST_W-1:0]   lane_d2,

  input  logic [BANKS-1:0]                    tag_valid,
  input  logic [BANKS-1:0][SLOTS*TAG_W-1:0]   tag_data,

  output logic                                rank_valid,
  output logic [DETNUM_W-1:0]                 rank_number,
  output logic [1:0]                          rank_count,
  output logic [KEPT-1:0][TRACK_W-1:0]        rank_track,
  output logic [KEPT-1:0][DIST_W-1:0]         rank_d2
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  localparam int PAIRS        = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam int TALLY_INPUTS = 16;

  // bit k: at least k+1 inputs set
  typedef logic [KEPT-1:0] tally_t;

  function automatic int pair_index(input int first, input int later);
    return first * (2 * CANDIDATES - first - 1) / 2 + later - first - 1;
  endfunction

  function automatic tally_t merge_tally(input tally_t left, input tally_t right);
    tally_t merged;
    merged[0] = left[0] || right[0];
    merged[1] = left[1] || right[1] || (left[0] && right[0]);
    merged[2] = left[2] || right[2] || (left[1] && right[0]) || (left[0] && right[1]);
    return merged;
  endfunction

  // balanced tree, so the depth grows with the logarithm of the inputs
  function automatic tally_t tally(input logic [CANDIDATES-1:0] bits);
    tally_t level [TALLY_INPUTS];
    for (int index = 0; index < TALLY_INPUTS; index++) begin
      level[index] = '0;
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      level[index][0] = bits[index];
    end
    for (int width = TALLY_INPUTS / 2; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        level[index] = merge_tally(level[2*index], level[2*index+1]);
      end
    end
    return level[0];
  endfunction

  // ==========================================================================
  // Stage 1: pairwise order
  // ==========================================================================

  // Bit pair_index(i, j) for i < j is set when candidate i comes before
  // candidate j. Equal distances go to the lower candidate index.
  logic [PAIRS-1:0] precedes;

  always_comb begin
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int later = first + 1; later < CANDIDATES; later++) begin
        precedes[pair_index(first, later)] = (lane_d2[first] <= lane_d2[later]);
      end
    end
  end

  // A candidate counts when its cell is on the grid, its slot holds a track
  // and it passes the gate. The tag data arrives with the lane results and is
  // registered here, so that stage 2 starts from local registers only.
  logic [CANDIDATES-1:0]              occupied;
  logic [CANDIDATES-1:0][TRACK_W-1:0] track;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        track[SLOTS*bank+slot] = tag_data[bank][TAG_W*slot +: TRACK_W];
        occupied[SLOTS*bank+slot] = tag_valid[bank] && (|tag_data[bank][TAG_W*slot+TRACK_W +: STATE_W]);
      end
    end
  end

  logic                               s1_valid;
  logic                               s1_clk;
  logic [DETNUM_W-1:0]                s1_number;
  logic [CANDIDATES-1:0]              s1_eligible;
  logic [CANDIDATES-1:0][TRACK_W-1:0] s1_track;
  logic [CANDIDATES-1:0][DIST_W-1:0]  s1_d2;
  logic [PAIRS-1:0]                   s1_precedes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= result_valid;
    end
  end

  tgs_clock_gate u_stage1_clock_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_number <= result_number;
    s1_eligible <= lane_pass & occupied;
    s1_track <= track;
    s1_d2 <= lane_d2;
    s1_precedes <= precedes;
  end

  // ==========================================================================
  // Stage 2: eligibility, position and selection
  // ==========================================================================

  logic [CANDIDATES-1:0]              eligible;
  tally_t [CANDIDATES-1:0]            ahead;
  tally_t                             total;
  logic [KEPT-1:0][CANDIDATES-1:0]    selected;
  logic [1:0]                         count;

  assign eligible = s1_eligible;

  // eligible candidates ahead of each one
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic [CANDIDATES-1:0] earlier;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate) begin
          earlier[other] = eligible[other] && s1_precedes[pair_index(other, candidate)];
        end else if (other > candidate) begin
          earlier[other] = eligible[other] && !s1_precedes[pair_index(candidate, other)];
        end else begin
          earlier[other] = 1'b0;
        end
      end
      ahead[candidate] = tally(earlier);
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      selected[0][candidate] = eligible[candidate] && !ahead[candidate][0];
      selected[1][candidate] = eligible[candidate] && ahead[candidate][0] && !ahead[candidate][1];
      selected[2][candidate] = eligible[candidate] && ahead[candidate][1] && !ahead[candidate][2];
    end
  end

  assign total = tally(eligible);
  assign count = total[2] ? 2'd3 : (total[1] ? 2'd2 : {1'b0, total[0]});

  logic [KEPT-1:0][TRACK_W-1:0] kept_track;
  logic [KEPT-1:0][DIST_W-1:0]  kept_d2;

  always_comb begin
    kept_track = '0;
    kept_d2 = '0;
    for (int place = 0; place < KEPT; place++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        kept_track[place] = kept_track[place] | (s1_track[candidate] & {TRACK_W{selected[place][candidate]}});
        kept_d2[place] = kept_d2[place] | (s1_d2[candidate] & {DIST_W{selected[place][candidate]}});
      end
    end
  end

  logic s2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= s1_valid;
    end
  end

  tgs_clock_gate u_stage2_clock_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    rank_number <= s1_number;
    rank_count <= count;
    rank_track <= kept_track;
    rank_d2 <= kept_d2;
  end

endmodule
