// ============================================================================
// tgs_xcheck_tb.sv: control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module tgs_xcheck_tb;

  localparam int  CHECK_CYCLES = 800;
  localparam real CORE_HALF_NS = 3.333;
  localparam real TRK_HALF_NS  = 5.0;

  logic         clk_core = 1'b0;
  logic         clk_trk = 1'b0;
  logic         rst_core_n;
  logic         rst_trk_n;
  logic         det_valid = 1'b0;
  logic         det_ready;
  logic [63:0]  det_data = '0;
  logic         trk_valid = 1'b0;
  logic         trk_ready;
  logic [111:0] trk_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [47:0]  out_data;
  logic [7:0]   scan_out;

  tgs dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .clk_trk    (clk_trk),
    .rst_trk_n  (rst_trk_n),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_data   (trk_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(1.7);
    forever #(TRK_HALF_NS) clk_trk = ~clk_trk;
  end

  // --------------------------------------------------------------------------
  // Reset, then sample every control output on every edge
  // --------------------------------------------------------------------------

  int unknown_count = 0;

  initial begin
    // +no_reset leaves both resets inactive from the start
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_trk_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      rst_trk_n = 1'b0;
    end
    #(100.0);
    rst_core_n = 1'b1;
    rst_trk_n = 1'b1;

    // +unknown_inputs drives the stream inputs unknown after reset, a second
    // bad input on which the check must fail
    if ($test$plusargs("unknown_inputs")) begin
      det_valid = 1'bx;
      det_data = 'x;
      trk_valid = 1'bx;
      trk_data = 'x;
      out_ready = 1'bx;
    end

    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      if ($isunknown({det_ready, out_valid, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 5)
          $display("ERROR %0.1f ns: unknown control output det_ready %b out_valid %b scan_out %b",
                   $realtime, det_ready, out_valid, scan_out);
      end
      if ($isunknown(trk_ready)) begin
        unknown_count++;
        if (unknown_count <= 5)
          $display("ERROR %0.1f ns: trk_ready unknown", $realtime);
      end
    end

    if (unknown_count != 0) begin
      $error("%0d unknown samples of control outputs after reset", unknown_count);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
