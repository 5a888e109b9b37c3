// ============================================================================
// tgs_fetch.sv: nearest 2x2 cells and bank addresses
// ============================================================================

module tgs_fetch
  import tgs_pkg::*;
#(
  parameter int GATE_LANES = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            issue_valid,
  input  logic [RANGE_W-1:0]              issue_range,
  input  logic [DOPPLER_W-1:0]            issue_doppler,
  input  logic [AZIMUTH_W-1:0]            issue_azimuth,
  input  logic [DETNUM_W-1:0]             issue_number,

  output logic [BANKS-1:0]                bank_read,
  output logic [BANKS-1:0][ADDR_W-1:0]    bank_addr,

  output logic [BANKS-1:0]                detect_valid,
  output logic [BANKS-1:0][RANGE_W-1:0]   detect_range,
  output logic [BANKS-1:0][DOPPLER_W-1:0] detect_doppler,
  output logic [BANKS-1:0][AZIMUTH_W-1:0] detect_azimuth,

  output logic                            result_valid,
  output logic [DETNUM_W-1:0]             result_number
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Registers from cycle 2 to the cycle of the lane results (10, or 11 when
  // each lane takes two candidates)
  localparam int NUMBER_STAGES = (GATE_LANES == 12) ? 9 : 10;
  localparam int FIELD_STAGES  = 3;
  localparam int FIELDS_W      = RANGE_W + DOPPLER_W + AZIMUTH_W;

  // ==========================================================================
  // Cells around the detection
  // ==========================================================================

  logic [CELL_W-1:0] range_cell;
  logic [CELL_W-1:0] doppler_cell;
  logic [CELL_W-1:1] range_neighbour;
  logic [CELL_W-1:1] doppler_neighbour;
  logic              range_upper;
  logic              doppler_upper;
  logic              neighbour_on_grid;

  assign range_cell = issue_range[RANGE_W-1 -: CELL_W];
  assign doppler_cell = issue_doppler[DOPPLER_W-1 -: CELL_W];
  assign range_upper = issue_range[RANGE_W-CELL_W-1];
  assign doppler_upper = issue_doppler[DOPPLER_W-CELL_W-1];

  // Only the address bits of the neighbour cell are formed. Doppler wraps
  // around the grid, range does not.
  assign range_neighbour = range_upper
                         ? range_cell[CELL_W-1:1] + range_cell[0]
                         : range_cell[CELL_W-1:1] - !range_cell[0];
  assign doppler_neighbour = doppler_upper
                           ? doppler_cell[CELL_W-1:1] + doppler_cell[0]
                           : doppler_cell[CELL_W-1:1] - !doppler_cell[0];
  assign neighbour_on_grid = range_upper ? !(&range_cell) : (|range_cell);

  // ==========================================================================
  // Bank addresses, cycle 2
  // ==========================================================================

  logic [BANKS-1:0]             cell_read;
  logic [BANKS-1:0][ADDR_W-1:0] cell_addr;

  // Bank 2*r+d holds the cell whose range parity is r and Doppler parity d.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic              own_range;
      logic              own_doppler;
      logic [CELL_W-1:1] bank_range;
      logic [CELL_W-1:1] bank_doppler;
      own_range = (range_cell[0] == bank[1]);
      own_doppler = (doppler_cell[0] == bank[0]);
      bank_range = own_range ? range_cell[CELL_W-1:1] : range_neighbour;
      bank_doppler = own_doppler ? doppler_cell[CELL_W-1:1] : doppler_neighbour;
      cell_read[bank] = issue_valid && (own_range || neighbour_on_grid);
      cell_addr[bank] = {bank_range, bank_doppler};
    end
  end

  // ==========================================================================
  // Stage valids and clocks
  // ==========================================================================

  logic [NUMBER_STAGES-1:0] stage_valid;
  logic [NUMBER_STAGES-1:0] stage_enable;
  logic [NUMBER_STAGES-1:0] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      bank_read <= '0;
    end else begin
      stage_valid <= {stage_valid[NUMBER_STAGES-2:0], issue_valid};
      bank_read <= cell_read;
    end
  end

  assign stage_enable = {stage_valid[NUMBER_STAGES-2:0], issue_valid};

  for (genvar stage = 0; stage < NUMBER_STAGES; stage++) begin : g_stage_clock
    tgs_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    bank_addr <= cell_addr;
  end

  // ==========================================================================
  // Detection fields to the lanes, cycles 2 to 4
  // ==========================================================================

  logic [FIELD_STAGES-1:0][FIELDS_W-1:0] fields;

  assign fields[0] = {issue_azimuth, issue_doppler, issue_range};

  for (genvar stage = 0; stage < FIELD_STAGES - 1; stage++) begin : g_field
    logic [FIELDS_W-1:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      held <= fields[stage];
    end

    assign fields[stage+1] = held;
  end

  // The last stage is held once a bank tile, so that each copy drives only
  // the three lanes of its own tile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= '0;
    end else begin
      detect_valid <= {BANKS{stage_valid[FIELD_STAGES-2]}};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tile_field
    logic [FIELDS_W-1:0] held;

    always_ff @(posedge stage_clk[FIELD_STAGES-1]) begin
      held <= fields[FIELD_STAGES-1];
    end

    assign {detect_azimuth[bank], detect_doppler[bank], detect_range[bank]} = held;
  end

  // ==========================================================================
  // Detection number to the ranking
  // ==========================================================================

  logic [NUMBER_STAGES:0][DETNUM_W-1:0] numbers;

  assign numbers[0] = issue_number;

  for (genvar stage = 0; stage < NUMBER_STAGES; stage++) begin : g_number
    logic [DETNUM_W-1:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      held <= numbers[stage];
    end

    assign numbers[stage+1] = held;
  end

  assign result_valid = stage_valid[NUMBER_STAGES-1];
  assign result_number = numbers[NUMBER_STAGES];

endmodule
