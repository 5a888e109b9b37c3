// ============================================================================
// tgs_macro_probe.sv: SRAM pin monitor bound into the kit's macro models
// ============================================================================

`timescale 1ns / 1ps

// The probes sit on the macro models rather than on the wrappers, so that
// they find the same pins in the RTL and in a flat netlist.
module tgs_macro_probe #(
  parameter int KIND   = 0,
  parameter int DATA_W = 64
) (
  input logic              clk,
  input logic              enable,
  input logic              write,
  input logic              read,
  input logic [7:0]        address,
  input logic [DATA_W-1:0] data
);

  int bank;
  int macro;

  initial begin
    bank = 0;
    macro = 0;
    #0.2;
    tgs_tb.probe_register(KIND, $sformatf("%m"), bank, macro);
  end

  always @(posedge clk) begin
    if (enable)
      tgs_tb.macro_access(KIND, bank, macro, write, read, address, 64'(data));
  end

endmodule

// ----------------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------------

bind RM_IHPSG13_1P_256x64_c2_bm_bist tgs_macro_probe #(
  .KIND   (0),
  .DATA_W (64)
) u_probe (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR),
  .data    (A_DIN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist tgs_macro_probe #(
  .KIND   (1),
  .DATA_W (32)
) u_probe (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR),
  .data    (A_DIN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist tgs_macro_probe #(
  .KIND   (2),
  .DATA_W (32)
) u_read_probe (
  .clk     (A_CLK),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR),
  .data    (A_DIN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist tgs_macro_probe #(
  .KIND   (3),
  .DATA_W (32)
) u_write_probe (
  .clk     (B_CLK),
  .enable  (B_MEN),
  .write   (B_WEN),
  .read    (B_REN),
  .address (B_ADDR),
  .data    (B_DIN)
);
