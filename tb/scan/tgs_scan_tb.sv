// ============================================================================
// tgs_scan_tb.sv: scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module tgs_scan_tb;

  localparam int CHAINS = 8;
  localparam int TRK_CHAIN = 7;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 128;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam real TRK_PHASE_NS = 7.0;

  logic         clk_core;
  logic         clk_trk;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         det_ready;
  logic         trk_ready;
  logic         out_valid;
  logic [47:0]  out_data;

  int length [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];
  logic [MAX_LENGTH + WINDOW - 1:0] pattern [CHAINS];

  tgs dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .det_valid  (1'b0),
    .det_ready  (det_ready),
    .det_data   (64'd0),
    .clk_trk    (clk_trk),
    .rst_trk_n  (1'b1),
    .trk_valid  (1'b0),
    .trk_ready  (trk_ready),
    .trk_data   (112'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks at the shift rate
  // --------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #(HALF_PERIOD_NS) clk_core = ~clk_core;
  end

  initial begin
    clk_trk = 1'b0;
    #(TRK_PHASE_NS);
    forever #(HALF_PERIOD_NS) clk_trk = ~clk_trk;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // A maximal-length sequence, seeded for each chain, never repeats within a
  // chain's length, so a chain one flop short or long cannot pass.
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
      end
      state = 31'h1234567 + 31'(chain) * 31'h01F3D5B7;
      for (int bit_index = 0; bit_index < MAX_LENGTH + WINDOW; bit_index++) begin
        pattern[chain][bit_index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // The input bit driven before edge n must appear at scan_out after edge
  // n + length - 1, and scan_out stays unknown until then because every flop
  // starts unknown.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = (chain == TRK_CHAIN) ? clk_trk : clk_core;

    initial begin
      #1;
      for (int cycle = 0; cycle < length[chain] + WINDOW; cycle++) begin
        scan_in[chain] = pattern[chain][cycle];
        @(posedge shift_clock);
        @(negedge shift_clock);
        if (cycle + 1 < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors[chain] < 5) begin
              $display("SCAN chain %0d: known value %b after %0d shifts, before its length %0d",
                chain, scan_out[chain], cycle + 1, length[chain]);
            end
            errors[chain]++;
          end
        end else if (scan_out[chain] !== pattern[chain][cycle + 1 - length[chain]]) begin
          if (errors[chain] < 5) begin
            $display("SCAN chain %0d: %b after %0d shifts, expected bit %0d = %b", chain,
              scan_out[chain], cycle + 1, cycle + 1 - length[chain],
              pattern[chain][cycle + 1 - length[chain]]);
          end
          errors[chain]++;
        end
      end
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d errors", chain,
        length[chain], length[chain] + WINDOW - 1, errors[chain]);
      done[chain] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict and watchdog
  // --------------------------------------------------------------------------

  initial begin
    int failed;
    wait (done.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  initial begin
    #((MAX_LENGTH + WINDOW + 10) * 2 * HALF_PERIOD_NS);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
