// ============================================================================
// tgs_bank.sv: grid bank tile with slot geometry macros
// ============================================================================

module tgs_bank
  import tgs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,

  input  logic                         bank_read,
  input  logic [ADDR_W-1:0]            bank_addr,
  output logic [SLOTS-1:0][GEOM_W-1:0] slot_geometry,

  input  logic                         geom_write,
  input  logic [ADDR_W-1:0]            geom_addr,
  input  logic [1:0]                   geom_slot,
  input  logic [GEOM_W-1:0]            geom_data
);

  // ==========================================================================
  // Layout of one cell
  // ==========================================================================

  localparam int MACROS        = 4;
  localparam int MACRO_W       = 64;
  localparam int CELL_BITS     = MACROS * MACRO_W;
  localparam int GEOMETRY_BITS = SLOTS * GEOM_W;

  // ==========================================================================
  // Binning write port
  // ==========================================================================

  // The binning unit sits in the control region, up to 2.5 mm from the tile,
  // so its write port is registered here and only the local address select
  // drives the macro pins. The write lands one clock later than it is sent.
  logic               write_pending;
  logic               write_clk;
  logic [ADDR_W-1:0]  write_addr;
  logic [1:0]         write_slot;
  logic [GEOM_W-1:0]  write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= geom_write;
    end
  end

  tgs_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (geom_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= geom_addr;
    write_slot <= geom_slot;
    write_data <= geom_data;
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  // Reads occur in DETECT and writes in LOAD, so the two never meet. A write
  // wins should both be asserted.
  logic                 macro_enable;
  logic [ADDR_W-1:0]    macro_address;
  logic [CELL_BITS-1:0] write_cell;
  logic [CELL_BITS-1:0] write_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELL_BITS-1:0] read_cell;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_enable = bank_read || write_pending;
  assign macro_address = write_pending ? write_addr : bank_addr;
  assign write_cell = {1'b0, {SLOTS{write_data}}};

  // ==========================================================================
  // Macros with their bit-mask decode
  // ==========================================================================

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    for (genvar column = 0; column < MACRO_W; column++) begin : g_mask
      localparam int POSITION = MACRO_W * macro + column;
      if (POSITION < GEOMETRY_BITS) begin : g_slot_bit
        assign write_mask[POSITION] = (write_slot == 2'(POSITION / GEOM_W));
      end else begin : g_spare_bit
        assign write_mask[POSITION] = 1'b0;
      end
    end

    tgs_sram_256x64 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (macro_enable),
      .write      (write_pending),
      .address    (macro_address),
      .write_data (write_cell[MACRO_W*macro +: MACRO_W]),
      .write_mask (write_mask[MACRO_W*macro +: MACRO_W]),
      .read_data  (read_cell[MACRO_W*macro +: MACRO_W])
    );
  end

  // ==========================================================================
  // Capture registers
  // ==========================================================================

  // The macro access takes most of the cycle, so the capture registers take
  // the macro outputs with no logic between. The spare top bit is never
  // written and is not captured.
  logic                     read_pending;
  logic                     capture_clk;
  logic [GEOMETRY_BITS-1:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bank_read && !write_pending;
    end
  end

  tgs_clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_cell[GEOMETRY_BITS-1:0];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_geometry[slot] = capture[GEOM_W*slot +: GEOM_W];
  end

endmodule
