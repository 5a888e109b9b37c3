// ============================================================================
// tgs_bin.sv: binning of predicted tracks into grid slots
// ============================================================================

module tgs_bin
  import tgs_pkg::*;
#(
  parameter int TAG_LATENCY = 2,
  parameter int WORD_W      = LAST_BIT + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [2:0]                        phase,

  // Load FIFO
  input  logic                              load_valid,
  input  logic [WORD_W-1:0]                 load_data,
  output logic                              load_pop,

  // Tag read-modify-write port
  output logic                              tag_read,
  output logic                              tag_write,
  output logic [1:0]                        tag_bank,
  output logic [ADDR_W-1:0]                 tag_addr,
  output logic [SLOTS*TAG_W-1:0]            tag_wdata,
  input  logic [BANKS-1:0][SLOTS*TAG_W-1:0] tag_data,

  // Geometry write port, one enable a bank
  output logic [BANKS-1:0]                  geom_write,
  output logic [ADDR_W-1:0]                 geom_addr,
  output logic [1:0]                        geom_slot,
  output logic [GEOM_W-1:0]                 geom_data,

  // Cell overflow
  output logic                              overflow_inc,
  output logic                              overflow_valid,
  output logic [RECORD_W-1:0]               overflow_data,
  input  logic                              overflow_grant,

  output logic                              load_done,
  output logic                              bin_idle
);

  // Stage 1 reads the tag word, stage DECIDE gets it and picks the slot,
  // stage WRITE writes tag and geometry. Later stages keep the decided tag
  // words that a younger read cannot have seen yet.
  localparam int DECIDE = 1 + TAG_LATENCY;
  localparam int WRITE  = DECIDE + 1;
  localparam int LAST   = DECIDE + TAG_LATENCY;

  localparam int OVERFLOW_DEPTH = 4;
  localparam int CELL_ID_W      = 2 + ADDR_W;
  localparam int SLOT_WORD_W    = SLOTS * TAG_W;

  logic                   word_valid [1:WRITE];
  logic [WORD_W-1:0]      word_data  [1:WRITE];
  logic                   word_track [1:WRITE];
  logic [CELL_ID_W-1:0]   word_cell  [1:LAST];
  logic                   kept_valid [WRITE:LAST];
  logic [SLOT_WORD_W-1:0] kept_word  [WRITE:LAST];
  logic [1:0]             write_slot;

  logic                   last_popped;
  logic                   last_sent;
  logic                   last_written;
  logic                   pop;

  logic [SLOT_WORD_W-1:0] base_word;
  logic [SLOT_WORD_W-1:0] new_word;
  logic [1:0]             free_slot;
  logic                   cell_full;
  logic                   store;
  logic                   overflow_push;

  logic [TRACK_W-1:0]     overflow_track [OVERFLOW_DEPTH];
  logic [1:0]             overflow_write_pointer;
  logic [1:0]             overflow_read_pointer;
  logic [2:0]             overflow_used;

  // Bank {rc[0], dc[0]} and address {rc[4:1], dc[4:1]}
  function automatic logic [CELL_ID_W-1:0] cell_of(input logic [CELL_W-1:0] range_cell,
                                                   input logic [CELL_W-1:0] doppler_cell);
    return {range_cell[0], doppler_cell[0], range_cell[CELL_W-1:1], doppler_cell[CELL_W-1:1]};
  endfunction

  // ==========================================================================
  // Pop and stage shift
  // ==========================================================================

  // No read may issue in a clock with a tag write, and a new word waits while
  // overflow records are queued, so the queue always has room.
  assign pop = load_valid
            && phase == PHASE_LOAD
            && !last_popped
            && overflow_used == '0
            && !(word_valid[DECIDE] && word_track[DECIDE]);

  assign load_pop = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= WRITE; i++) begin
        word_valid[i] <= 1'b0;
        word_track[i] <= 1'b0;
      end
      for (int i = WRITE; i <= LAST; i++) begin
        kept_valid[i] <= 1'b0;
      end
    end else begin
      word_valid[1] <= pop;
      word_track[1] <= pop && load_data[STATE_LSB +: STATE_W] != '0;
      for (int i = 2; i <= WRITE; i++) begin
        word_valid[i] <= word_valid[i-1];
        word_track[i] <= word_track[i-1];
      end
      kept_valid[WRITE] <= store;
      for (int i = WRITE + 1; i <= LAST; i++) begin
        kept_valid[i] <= kept_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word_data[1] <= load_data;
      word_cell[1] <= cell_of(load_data[RANGE_LSB + RANGE_W - CELL_W +: CELL_W],
                              load_data[DOPPLER_LSB + DOPPLER_W - CELL_W +: CELL_W]);
    end
    for (int i = 2; i <= WRITE; i++) begin
      if (word_valid[i-1]) begin
        word_data[i] <= word_data[i-1];
        word_cell[i] <= word_cell[i-1];
      end
    end
    for (int i = WRITE + 1; i <= LAST; i++) begin
      if (kept_valid[i-1]) begin
        word_cell[i] <= word_cell[i-1];
        kept_word[i] <= kept_word[i-1];
      end
    end
    if (store) begin
      kept_word[WRITE] <= new_word;
      write_slot       <= free_slot;
    end
  end

  // ==========================================================================
  // Slot decision
  // ==========================================================================

  // The capture register of each tag macro holds its last read, so the word's
  // own bank is selected here rather than with a bank register in the store.
  // The youngest decided word of the same cell that was written after this
  // word's read is forwarded over it.
  always_comb begin
    base_word = tag_data[word_cell[DECIDE][CELL_ID_W-1 -: 2]];
    for (int i = LAST; i >= WRITE; i--) begin
      if (kept_valid[i] && word_cell[i] == word_cell[DECIDE]) begin
        base_word = kept_word[i];
      end
    end
  end

  always_comb begin
    cell_full = 1'b0;
    free_slot = 2'd0;
    if (base_word[TAG_W-1 -: STATE_W] == '0) begin
      free_slot = 2'd0;
    end else if (base_word[2*TAG_W-1 -: STATE_W] == '0) begin
      free_slot = 2'd1;
    end else if (base_word[3*TAG_W-1 -: STATE_W] == '0) begin
      free_slot = 2'd2;
    end else begin
      cell_full = 1'b1;
    end
  end

  // One constant part-select a slot: Yosys read the variable part-select
  // as a clear of the chosen slot, which broke the mutant runs
  always_comb begin
    new_word = base_word;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (free_slot == 2'(slot)) begin
        new_word[slot*TAG_W +: TAG_W] = {word_data[DECIDE][STATE_LSB +: STATE_W],
                                         word_data[DECIDE][TRACK_LSB +: TRACK_W]};
      end
    end
  end

  assign store         = word_valid[DECIDE] && word_track[DECIDE] && !cell_full;
  assign overflow_push = word_valid[DECIDE] && word_track[DECIDE] && cell_full;

  // ==========================================================================
  // Tag and geometry ports
  // ==========================================================================

  assign tag_read  = word_valid[1] && word_track[1];
  assign tag_write = kept_valid[WRITE];
  assign tag_bank  = tag_write ? word_cell[WRITE][CELL_ID_W-1 -: 2] : word_cell[1][CELL_ID_W-1 -: 2];
  assign tag_addr  = tag_write ? word_cell[WRITE][ADDR_W-1:0] : word_cell[1][ADDR_W-1:0];
  assign tag_wdata = kept_word[WRITE];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      geom_write[b] = tag_write && word_cell[WRITE][CELL_ID_W-1 -: 2] == 2'(b);
    end
  end

  assign geom_addr = word_cell[WRITE][ADDR_W-1:0];
  assign geom_slot = write_slot;
  assign geom_data = word_data[WRITE][GEOM_W-1:0];

  // ==========================================================================
  // Overflow records
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (overflow_push) begin
      overflow_track[overflow_write_pointer] <= word_data[DECIDE][TRACK_LSB +: TRACK_W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_write_pointer <= '0;
      overflow_read_pointer  <= '0;
      overflow_used          <= '0;
      overflow_inc           <= 1'b0;
    end else begin
      overflow_write_pointer <= overflow_write_pointer + 2'(overflow_push);
      overflow_read_pointer  <= overflow_read_pointer + 2'(overflow_grant);
      overflow_used          <= overflow_used + 3'(overflow_push) - 3'(overflow_grant);
      overflow_inc           <= overflow_push;
    end
  end

  assign overflow_valid = overflow_used != '0;
  assign overflow_data  = {RECORD_OVERFLOW, 15'b0, overflow_track[overflow_read_pointer], 22'b0};

  // ==========================================================================
  // End of load
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_popped <= 1'b0;
    end else if (phase != PHASE_LOAD) begin
      last_popped <= 1'b0;
    end else if (pop && load_data[LAST_BIT]) begin
      last_popped <= 1'b1;
    end
  end

  // LOAD ends after the last word's writes and every overflow record. The
  // bank tiles register the geometry port, so the last write lands one clock
  // after it leaves the WRITE stage, and last_written waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent    <= 1'b0;
      last_written <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      last_sent <= phase == PHASE_LOAD && word_valid[WRITE] && word_data[WRITE][LAST_BIT];
      load_done <= phase == PHASE_LOAD && last_written && overflow_used == '0;
      if (phase != PHASE_LOAD || (last_written && overflow_used == '0)) begin
        last_written <= 1'b0;
      end else if (last_sent) begin
        last_written <= 1'b1;
      end
    end
  end

  always_comb begin
    bin_idle = 1'b1;
    for (int i = 1; i <= WRITE; i++) begin
      if (word_valid[i]) begin
        bin_idle = 1'b0;
      end
    end
  end

endmodule
