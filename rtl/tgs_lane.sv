// ============================================================================
// tgs_lane.sv: squared Mahalanobis distance and gate compare
// ============================================================================

module tgs_lane
  import tgs_pkg::*;
#(
  parameter int LANE_CANDIDATES = 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   detect_valid,
  input  logic [RANGE_W-1:0]                     detect_range,
  input  logic [DOPPLER_W-1:0]                   detect_doppler,
  input  logic [AZIMUTH_W-1:0]                   detect_azimuth,
  input  logic [LANE_CANDIDATES-1:0][GEOM_W-1:0] slot_geometry,
  input  logic [DIST_W-1:0]                      gate_active,

  output logic                                   lane_valid,
  output logic [LANE_CANDIDATES-1:0][DIST_W-1:0] lane_d2,
  output logic [LANE_CANDIDATES-1:0]             lane_pass
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int RESIDUAL_W   = 12;
  localparam int MAGNITUDE_W  = 10;
  localparam int ROW_W        = 22;
  localparam int ROWS_MAX     = 18;
  localparam int Y0_W         = 21;
  localparam int Y1_W         = 20;
  localparam int Y2_W         = 19;
  localparam int BOOTH_DIGITS = 5;
  localparam int STAGES       = 6;

  typedef logic [ROW_W-1:0] row_t;
  typedef row_t             row_array_t [ROWS_MAX];

  // Each Booth row has its sign bit inverted, so every product carries this
  // negative offset. It is added once per y in stage 3 instead of in stage 2,
  // which keeps the stage-2 carry-save registers free of constant bits.
  localparam longint BOOTH_BIAS = (64'd1 << 12) + (64'd1 << 14) + (64'd1 << 16)
                                + (64'd1 << 18) + (64'd1 << 20);
  localparam row_t   Y0_OFFSET  = row_t'(-3 * BOOTH_BIAS);
  localparam row_t   Y1_OFFSET  = row_t'(-2 * BOOTH_BIAS);
  localparam row_t   Y2_OFFSET  = row_t'(-1 * BOOTH_BIAS);

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Wallace reduction of the first count rows to a sum and a carry row
  function automatic row_array_t compress_rows(input row_array_t rows, input int count);
    row_array_t work;
    row_array_t next;
    int         remaining;
    int         produced;
    int         grouped;
    work = rows;
    remaining = count;
    for (int level = 0; level < 6; level++) begin
      next = '{default: '0};
      produced = 0;
      grouped = 3 * (remaining / 3);
      for (int group = 0; group < ROWS_MAX / 3; group++) begin
        if (3 * group + 3 <= grouped) begin
          next[produced] = work[3*group] ^ work[3*group+1] ^ work[3*group+2];
          next[produced+1] = ((work[3*group] & work[3*group+1])
                            | (work[3*group] & work[3*group+2])
                            | (work[3*group+1] & work[3*group+2])) << 1;
          produced = produced + 2;
        end
      end
      for (int row = 0; row < ROWS_MAX; row++) begin
        if (row >= grouped && row < remaining) begin
          next[produced] = work[row];
          produced = produced + 1;
        end
      end
      if (remaining > 2) begin
        work = next;
        remaining = produced;
      end
    end
    return work;
  endfunction

  // Radix-4 Booth rows of factor * residual, bias excluded; row 5 holds the
  // negation bits
  function automatic row_array_t booth_rows(input logic [FACTOR_W-1:0] factor,
                                            input logic [RESIDUAL_W-1:0] residual);
    row_array_t                rows;
    logic [FACTOR_W+1:0]       extended;
    logic [2:0]                triplet;
    logic                      negative;
    logic                      times_one;
    logic                      times_two;
    logic [RESIDUAL_W:0]       multiple;
    logic [RESIDUAL_W:0]       partial;
    logic [RESIDUAL_W:0]       unbiased;
    rows = '{default: '0};
    extended = {factor[FACTOR_W-1], factor, 1'b0};
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      triplet = extended[2*digit +: 3];
      negative = triplet[2];
      times_one = triplet[1] ^ triplet[0];
      times_two = (triplet == 3'b100) || (triplet == 3'b011);
      if (times_two) begin
        multiple = {residual, 1'b0};
      end else if (times_one) begin
        multiple = {residual[RESIDUAL_W-1], residual};
      end else begin
        multiple = '0;
      end
      partial = multiple ^ {(RESIDUAL_W + 1){negative}};
      unbiased = {~partial[RESIDUAL_W], partial[RESIDUAL_W-1:0]};
      rows[digit] = row_t'(unbiased) << (2 * digit);
      rows[BOOTH_DIGITS][2*digit] = negative;
    end
    return rows;
  endfunction

  // Square of y in -1024..1023 as six rows, modulo 2^22. With u = y[9:0]
  // and b = y[10], y^2 = u^2 - 2^11*b*u + 2^20*b. The negated middle term is
  // written as NAND(b, u) bits in free places of the u^2 rows, and its
  // constant part is added once for all three squares in stage 5.
  function automatic row_array_t square_rows(input logic [MAGNITUDE_W:0] value);
    row_array_t                rows;
    row_t                      pairs [MAGNITUDE_W-1];
    row_t                      diagonal;
    logic [MAGNITUDE_W-1:0]    low;
    logic                      negative;
    logic [MAGNITUDE_W-1:0]    cross_term;
    low = value[MAGNITUDE_W-1:0];
    negative = value[MAGNITUDE_W];
    cross_term = ~(low & {MAGNITUDE_W{negative}});
    rows = '{default: '0};
    diagonal = '0;
    for (int bit_index = 0; bit_index < MAGNITUDE_W - 1; bit_index++) begin
      pairs[bit_index] = ((row_t'(low) >> (bit_index + 1)) << (2 * bit_index + 2))
                       & {ROW_W{low[bit_index]}};
    end
    for (int bit_index = 0; bit_index < MAGNITUDE_W; bit_index++) begin
      diagonal[2*bit_index] = low[bit_index];
    end
    rows[0] = pairs[0] | pairs[5] | pairs[7] | pairs[8];
    rows[1] = pairs[1] | pairs[6];
    rows[2] = pairs[2];
    rows[3] = pairs[3];
    rows[4] = pairs[4];
    rows[5] = diagonal;

    // cross bits at columns 11 to 20, and b at column 20
    rows[0][11] = cross_term[0];
    rows[1][12] = cross_term[1];
    rows[2][13] = cross_term[2];
    rows[3][14] = cross_term[3];
    rows[4][15] = cross_term[4];
    rows[2][16] = cross_term[5];
    rows[1][17] = cross_term[6];
    rows[3][18] = cross_term[7];
    rows[0][19] = cross_term[8];
    rows[4][20] = cross_term[9];
    rows[0][20] = negative;
    return rows;
  endfunction

  // ==========================================================================
  // Valid chain and stage clocks
  // ==========================================================================

  logic               accept;
  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_enable;
  logic [STAGES-1:0]  stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], accept};
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], accept};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_clock
    tgs_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Candidate select
  // ==========================================================================

  logic [GEOM_W-1:0] geometry;
  logic              result_last;

  if (LANE_CANDIDATES == 1) begin : g_single
    assign accept = detect_valid;
    assign geometry = slot_geometry[0];
    assign result_last = 1'b1;
  end else begin : g_double
    // The second candidate enters one clock after the first. The detection
    // fields and capture registers hold for two clocks at this lane count.
    logic              second_pending;
    logic [STAGES-1:0] stage_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_pending <= 1'b0;
        stage_second <= '0;
      end else begin
        second_pending <= detect_valid;
        stage_second <= {stage_second[STAGES-2:0], second_pending};
      end
    end

    assign accept = detect_valid | second_pending;
    assign geometry = slot_geometry[second_pending];
    assign result_last = stage_second[STAGES-1];
  end

  // ==========================================================================
  // Stage 1: residuals
  // ==========================================================================

  logic [RANGE_W-1:0]    track_range;
  logic [DOPPLER_W-1:0]  track_doppler;
  logic [AZIMUTH_W-1:0]  track_azimuth;
  logic [RESIDUAL_W-1:0] residual_range;
  logic [DOPPLER_W-1:0]  residual_doppler;
  logic [AZIMUTH_W:0]    residual_azimuth;

  assign track_range = geometry[RANGE_LSB +: RANGE_W];
  assign track_doppler = geometry[DOPPLER_LSB +: DOPPLER_W];
  assign track_azimuth = geometry[AZIMUTH_LSB +: AZIMUTH_W];

  assign residual_range = {1'b0, detect_range} - {1'b0, track_range};

  // Doppler residual wraps modulo 1024
  assign residual_doppler = detect_doppler - track_doppler;
  assign residual_azimuth = {detect_azimuth[AZIMUTH_W-1], detect_azimuth}
                          - {track_azimuth[AZIMUTH_W-1], track_azimuth};

  logic [RESIDUAL_W-1:0] s1_e0;
  logic [DOPPLER_W-1:0]  s1_e1;
  logic [AZIMUTH_W:0]    s1_e2;
  logic [FACTOR_W-1:0]   s1_r00;
  logic [FACTOR_W-1:0]   s1_r01;
  logic [FACTOR_W-1:0]   s1_r02;
  logic [FACTOR_W-1:0]   s1_r11;
  logic [FACTOR_W-1:0]   s1_r12;
  logic [FACTOR_W-1:0]   s1_r22;

  always_ff @(posedge stage_clk[0]) begin
    s1_e0 <= residual_range;
    s1_e1 <= residual_doppler;
    s1_e2 <= residual_azimuth;
    s1_r00 <= geometry[R00_LSB +: FACTOR_W];
    s1_r01 <= geometry[R01_LSB +: FACTOR_W];
    s1_r02 <= geometry[R02_LSB +: FACTOR_W];
    s1_r11 <= geometry[R11_LSB +: FACTOR_W];
    s1_r12 <= geometry[R12_LSB +: FACTOR_W];
    s1_r22 <= geometry[R22_LSB +: FACTOR_W];
  end

  // ==========================================================================
  // Stage 2: y in carry-save form
  // ==========================================================================

  logic [RESIDUAL_W-1:0] e0_wide;
  logic [RESIDUAL_W-1:0] e1_wide;
  logic [RESIDUAL_W-1:0] e2_wide;
  row_array_t            rows_r00;
  row_array_t            rows_r01;
  row_array_t            rows_r02;
  row_array_t            rows_r11;
  row_array_t            rows_r12;
  row_array_t            rows_r22;
  row_array_t            y0_rows;
  row_array_t            y1_rows;
  row_array_t            y2_rows;
  row_array_t            y0_pair;
  row_array_t            y1_pair;
  row_array_t            y2_pair;

  assign e0_wide = s1_e0;
  assign e1_wide = {{(RESIDUAL_W - DOPPLER_W){s1_e1[DOPPLER_W-1]}}, s1_e1};
  assign e2_wide = {s1_e2[AZIMUTH_W], s1_e2};

  assign rows_r00 = booth_rows(s1_r00, e0_wide);
  assign rows_r01 = booth_rows(s1_r01, e1_wide);
  assign rows_r02 = booth_rows(s1_r02, e2_wide);
  assign rows_r11 = booth_rows(s1_r11, e1_wide);
  assign rows_r12 = booth_rows(s1_r12, e2_wide);
  assign rows_r22 = booth_rows(s1_r22, e2_wide);

  // rows of equal shift grouped for the first level
  always_comb begin
    y0_rows = '{default: '0};
    y1_rows = '{default: '0};
    y2_rows = '{default: '0};
    for (int row = 0; row <= BOOTH_DIGITS; row++) begin
      y0_rows[3*row] = rows_r00[row];
      y0_rows[3*row+1] = rows_r01[row];
      y0_rows[3*row+2] = rows_r02[row];
      y1_rows[2*row] = rows_r11[row];
      y1_rows[2*row+1] = rows_r12[row];
      y2_rows[row] = rows_r22[row];
    end
  end

  assign y0_pair = compress_rows(y0_rows, 3 * (BOOTH_DIGITS + 1));
  assign y1_pair = compress_rows(y1_rows, 2 * (BOOTH_DIGITS + 1));
  assign y2_pair = compress_rows(y2_rows, BOOTH_DIGITS + 1);

  // Carry bits that the row layout holds at 0 are not registered: bits 1:0
  // of every carry row and bit 3 of the carry row of y2.
  logic [Y0_W-1:0] s2_y0_sum;
  logic [Y0_W-1:2] s2_y0_carry;
  logic [Y1_W-1:0] s2_y1_sum;
  logic [Y1_W-1:2] s2_y1_carry;
  logic [Y2_W-1:0] s2_y2_sum;
  logic [Y2_W-1:4] s2_y2_carry;
  logic            s2_y2_carry_2;

  always_ff @(posedge stage_clk[1]) begin
    s2_y0_sum <= y0_pair[0][Y0_W-1:0];
    s2_y0_carry <= y0_pair[1][Y0_W-1:2];
    s2_y1_sum <= y1_pair[0][Y1_W-1:0];
    s2_y1_carry <= y1_pair[1][Y1_W-1:2];
    s2_y2_sum <= y2_pair[0][Y2_W-1:0];
    s2_y2_carry <= y2_pair[1][Y2_W-1:4];
    s2_y2_carry_2 <= y2_pair[1][2];
  end

  // ==========================================================================
  // Stage 3: y
  // ==========================================================================

  logic [Y0_W-1:0] y0_total;
  logic [Y1_W-1:0] y1_total;
  logic [Y2_W-1:0] y2_total;

  assign y0_total = Y0_W'(row_t'(s2_y0_sum) + row_t'({s2_y0_carry, 2'b00}) + Y0_OFFSET);
  assign y1_total = Y1_W'(row_t'(s2_y1_sum) + row_t'({s2_y1_carry, 2'b00}) + Y1_OFFSET);
  assign y2_total = Y2_W'(row_t'(s2_y2_sum) + row_t'({s2_y2_carry, 1'b0, s2_y2_carry_2, 2'b00}) + Y2_OFFSET);

  logic [Y0_W-1:0] s3_y0;
  logic [Y1_W-1:0] s3_y1;
  logic [Y2_W-1:0] s3_y2;

  always_ff @(posedge stage_clk[2]) begin
    s3_y0 <= y0_total;
    s3_y1 <= y1_total;
    s3_y2 <= y2_total;
  end

  // ==========================================================================
  // Stage 4: squares summed in carry-save form
  // ==========================================================================

  // Any y outside -1024..1023 saturates d2, so only its low eleven bits go on.
  logic                 y0_over;
  logic                 y1_over;
  logic                 y2_over;
  row_array_t           square_y0;
  row_array_t           square_y1;
  row_array_t           square_y2;
  row_array_t           square_rows_all;
  row_array_t           square_pair;

  assign y0_over = !((&s3_y0[Y0_W-1:MAGNITUDE_W]) || !(|s3_y0[Y0_W-1:MAGNITUDE_W]));
  assign y1_over = !((&s3_y1[Y1_W-1:MAGNITUDE_W]) || !(|s3_y1[Y1_W-1:MAGNITUDE_W]));
  assign y2_over = !((&s3_y2[Y2_W-1:MAGNITUDE_W]) || !(|s3_y2[Y2_W-1:MAGNITUDE_W]));

  assign square_y0 = square_rows(s3_y0[MAGNITUDE_W:0]);
  assign square_y1 = square_rows(s3_y1[MAGNITUDE_W:0]);
  assign square_y2 = square_rows(s3_y2[MAGNITUDE_W:0]);

  // rows of equal span grouped for the first level
  always_comb begin
    for (int row = 0; row < 6; row++) begin
      square_rows_all[3*row] = square_y0[row];
      square_rows_all[3*row+1] = square_y1[row];
      square_rows_all[3*row+2] = square_y2[row];
    end
  end

  assign square_pair = compress_rows(square_rows_all, ROWS_MAX);

  // Bits 3:0 of the carry row are always 0 and are not registered
  logic             s4_over;
  logic [ROW_W-1:0] s4_sum;
  logic [ROW_W-1:4] s4_carry;

  always_ff @(posedge stage_clk[3]) begin
    s4_over <= y0_over || y1_over || y2_over;
    s4_sum <= square_pair[0];
    s4_carry <= square_pair[1][ROW_W-1:4];
  end

  // ==========================================================================
  // Stage 5: sum of squares
  // ==========================================================================

  // Constant part of the three cross_term terms, 3 * (2^21 + 2^11) modulo 2^22
  localparam row_t SQUARE_OFFSET = row_t'((64'd1 << 21) + (64'd1 << 12) + (64'd1 << 11));

  // Bits 3:0 fall below the d2 scale and only matter through their carry
  logic [ROW_W-1:4] square_total;

  assign square_total = (ROW_W - 4)'((s4_sum + {s4_carry, 4'b0000} + SQUARE_OFFSET) >> 4);

  logic             s5_over;
  logic [ROW_W-1:4] s5_total;

  always_ff @(posedge stage_clk[4]) begin
    s5_over <= s4_over;
    s5_total <= square_total;
  end

  // ==========================================================================
  // Stage 6: saturation and gate compare
  // ==========================================================================

  logic              distance_saturated;
  logic [DIST_W-1:0] distance;
  logic              gate_open;
  logic              within_gate;

  assign distance_saturated = s5_over || (|s5_total[ROW_W-1:DIST_W+4]);
  assign distance = distance_saturated ? {DIST_W{1'b1}} : s5_total[DIST_W+3:4];
  assign gate_open = &gate_active;
  assign within_gate = gate_open || (!distance_saturated && s5_total[DIST_W+3:4] <= gate_active);

  logic [DIST_W-1:0] s6_d2;
  logic              s6_pass;

  always_ff @(posedge stage_clk[5]) begin
    s6_d2 <= distance;
    s6_pass <= within_gate;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  assign lane_valid = stage_valid[STAGES-1] && result_last;

  if (LANE_CANDIDATES == 1) begin : g_single_result
    assign lane_d2[0] = s6_d2;
    assign lane_pass[0] = s6_pass;
  end else begin : g_double_result
    logic              first_enable;
    logic              first_clk;
    logic [DIST_W-1:0] first_d2;
    logic              first_pass;

    assign first_enable = stage_valid[STAGES-1] && !result_last;

    tgs_clock_gate u_first_clock_gate (
      .clk       (clk),
      .enable    (first_enable),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_d2 <= s6_d2;
      first_pass <= s6_pass;
    end

    assign lane_d2[0] = first_d2;
    assign lane_d2[1] = s6_d2;
    assign lane_pass[0] = first_pass;
    assign lane_pass[1] = s6_pass;
  end

endmodule
