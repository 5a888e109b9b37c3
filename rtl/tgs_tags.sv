// ============================================================================
// tgs_tags.sv: slot tag store, binning port and clear
// ============================================================================

module tgs_tags
  import tgs_pkg::*;
#(
  parameter int GATE_LANES = 12
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic                                    scan_en,

  input  logic [BANKS-1:0]                        bank_read,
  input  logic [BANKS-1:0][ADDR_W-1:0]            bank_addr,
  output logic [BANKS-1:0]                        tag_valid,
  output logic [BANKS-1:0][SLOTS*TAG_W-1:0]       tag_data,

  input  logic                                    tag_read,
  input  logic                                    tag_write,
  input  logic [1:0]                              tag_bank,
  input  logic [ADDR_W-1:0]                       tag_addr,
  input  logic [SLOTS*TAG_W-1:0]                  tag_wdata,

  input  logic                                    clear_start,
  output logic                                    clear_done
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // The tag read waits until the lanes are nearly done, so that the tag data
  // is captured with the lane results. The address is delayed rather than
  // the data because it is narrower.
  localparam int DELAY_STAGES = (GATE_LANES == 12) ? 6 : 7;
  localparam int WORD_W       = SLOTS * TAG_W;
  localparam int MACRO_W      = 32;

  // ==========================================================================
  // Detection address delay
  // ==========================================================================

  logic [DELAY_STAGES-1:0][BANKS-1:0]             delay_read;
  logic [DELAY_STAGES:0][BANKS-1:0][ADDR_W-1:0]   delay_addr;
  logic [DELAY_STAGES-1:0]                        delay_enable;
  logic [DELAY_STAGES-1:0]                        delay_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_read <= '0;
    end else begin
      delay_read <= {delay_read[DELAY_STAGES-2:0], bank_read};
    end
  end

  assign delay_enable[0] = |bank_read;

  for (genvar stage = 1; stage < DELAY_STAGES; stage++) begin : g_delay_enable
    assign delay_enable[stage] = |delay_read[stage-1];
  end

  assign delay_addr[0] = bank_addr;

  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : g_delay
    logic [BANKS-1:0][ADDR_W-1:0] held;

    tgs_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (delay_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[stage])
    );

    always_ff @(posedge delay_clk[stage]) begin
      held <= delay_addr[stage];
    end

    assign delay_addr[stage+1] = held;
  end

  // ==========================================================================
  // Clear sequencer
  // ==========================================================================

  logic              clear_busy;
  logic [ADDR_W-1:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_busy && (&clear_addr);
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_addr <= '0;
      end else if (clear_busy) begin
        clear_busy <= !(&clear_addr);
        clear_addr <= clear_addr + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Clear, binning and detection reads belong to different phases. The
  // priority below only settles a request that arrives out of phase.
  logic [BANKS-1:0]              macro_enable;
  logic [BANKS-1:0]              macro_write;
  logic [BANKS-1:0]              macro_read;
  logic [BANKS-1:0][ADDR_W-1:0]  macro_address;
  logic [MACRO_W-1:0]            macro_data;
  logic [BANKS-1:0]              bin_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][MACRO_W-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_data = clear_busy ? '0 : {{(MACRO_W - WORD_W){1'b0}}, tag_wdata};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic detect_read;

    assign bin_select[bank] = (tag_read || tag_write) && (tag_bank == 2'(bank));
    assign detect_read = delay_read[DELAY_STAGES-1][bank];

    always_comb begin
      macro_write[bank] = 1'b0;
      macro_read[bank] = 1'b0;
      macro_address[bank] = delay_addr[DELAY_STAGES][bank];
      if (clear_busy) begin
        macro_write[bank] = 1'b1;
        macro_address[bank] = clear_addr;
      end else if (bin_select[bank]) begin
        macro_write[bank] = tag_write;
        macro_read[bank] = !tag_write;
        macro_address[bank] = tag_addr;
      end else begin
        macro_read[bank] = detect_read;
      end
    end

    assign macro_enable[bank] = macro_write[bank] || macro_read[bank];

    tgs_sram_256x32 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (macro_enable[bank]),
      .write      (macro_write[bank]),
      .address    (macro_address[bank]),
      .write_data (macro_data),
      .write_mask ({MACRO_W{1'b1}}),
      .read_data  (read_word[bank])
    );
  end

  // ==========================================================================
  // Capture registers
  // ==========================================================================

  logic [BANKS-1:0] read_pending;
  logic [BANKS-1:0] detect_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      detect_pending <= '0;
      tag_valid <= '0;
    end else begin
      read_pending <= macro_read;
      detect_pending <= macro_read & ~bin_select;
      tag_valid <= detect_pending;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    logic              capture_clk;
    logic [WORD_W-1:0] capture;

    tgs_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (read_pending[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_word[bank][WORD_W-1:0];
    end

    assign tag_data[bank] = capture;
  end

endmodule
