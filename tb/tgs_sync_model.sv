// ============================================================================
// tgs_sync_model.sv: two-flop synchronizer that may resolve a clock late
// ============================================================================

`timescale 1ns / 1ps

// With +sync_variation the model drives the output of the synchronizer it is
// bound into. A change of the input shortly before an edge is taken at that
// edge or, at random, one edge later, as a metastable first flop that settles
// to the old value would take it.
module tgs_sync_model #(
  parameter logic RESET_VALUE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic data_in
);

  logic        stage1;
  logic        stage2;
  realtime     changed;
  logic [63:0] random_state;
  bit          active;

  function automatic bit late();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[37];
  endfunction

  initial begin
    string path;
    active = 1'b0;
    changed = 0.0;
    #0.3;
    if (tgs_tb.sync_variation) begin
      path = $sformatf("%m");
      random_state = 64'h2545_F491_4F6C_DD1D ^ 64'(tgs_tb.seed) * 64'h0000_0100_0000_01B3;
      for (int i = 0; i < path.len(); i++)
        random_state = (random_state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
      active = 1'b1;
      tgs_tb.sync_models++;
      force tgs_sync.data_out = stage2;
    end
  end

  // Forced again with each new value: a force that follows an expression
  // reached the synchronizer's readers one clock late in Verilator.
  always @(posedge stage2 or negedge stage2) begin
    if (active)
      force tgs_sync.data_out = stage2;
  end

  always @(posedge data_in or negedge data_in)
    changed = $realtime;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if (active && data_in != stage1 && $realtime - changed < tgs_tb.SYNC_FRESH_NS && late()) begin
        tgs_tb.sync_delays++;
      end else begin
        stage1 <= data_in;
      end
      stage2 <= stage1;
    end
  end

endmodule

bind tgs_sync tgs_sync_model #(
  .RESET_VALUE (RESET_VALUE)
) u_model (
  .clk     (clk),
  .rst_n   (rst_n),
  .data_in (data_in)
);
