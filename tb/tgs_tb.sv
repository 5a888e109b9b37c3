// ============================================================================
// tgs_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tgs_tb;

  // --------------------------------------------------------------------------
  // Step and entry codes of model/gen_cases.py
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_DET            = 8'h01;
  localparam logic [7:0] OP_TRK            = 8'h02;
  localparam logic [7:0] OP_WAIT_FRAMES    = 8'h10;
  localparam logic [7:0] OP_WAIT_DET_IDLE  = 8'h11;
  localparam logic [7:0] OP_WAIT_TRK_IDLE  = 8'h12;
  localparam logic [7:0] OP_WAIT_CYCLES    = 8'h13;
  localparam logic [7:0] OP_WAIT_PS        = 8'h14;
  localparam logic [7:0] OP_WAIT_REPLIES   = 8'h15;
  localparam logic [7:0] OP_WAIT_RESET_MIN = 8'h16;
  localparam logic [7:0] OP_WAIT_RANDOM_PS = 8'h17;
  localparam logic [7:0] OP_EXPECT_PENDING = 8'h18;
  localparam logic [7:0] OP_RESET_ASSERT   = 8'h20;
  localparam logic [7:0] OP_RESET_RELEASE  = 8'h21;
  localparam logic [7:0] OP_OUT_READY      = 8'h30;
  localparam logic [7:0] OP_DET_GAPS       = 8'h31;
  localparam logic [7:0] OP_TRK_GAPS       = 8'h32;
  localparam logic [7:0] OP_MARK_START     = 8'h40;
  localparam logic [7:0] OP_MARK_STOP      = 8'h41;
  localparam logic [7:0] OP_LATENCY        = 8'h42;

  localparam logic [3:0] ENTRY_RECORD   = 4'd1;
  localparam logic [3:0] ENTRY_REPLY    = 4'd2;
  localparam logic [3:0] ENTRY_KEPT     = 4'd3;
  localparam logic [3:0] ENTRY_FRAME    = 4'd4;
  localparam logic [3:0] ENTRY_RELEASES = 4'd5;
  localparam logic [3:0] ENTRY_LANES    = 4'd6;
  localparam logic [3:0] ENTRY_END      = 4'd15;

  localparam logic [2:0] RECORD_ASSOCIATION  = 3'd0;
  localparam logic [2:0] RECORD_UNASSOCIATED = 3'd1;
  localparam logic [2:0] RECORD_REPLY        = 3'd2;
  localparam logic [2:0] RECORD_OVERFLOW     = 3'd3;
  localparam logic [2:0] RECORD_FRAME_DONE   = 3'd4;

  localparam int STIM_DEPTH       = 16384;
  localparam int EXPECT_DEPTH     = 32768;
  localparam int RECEIVED_DEPTH   = 65536;
  localparam int FRAME_DEPTH      = 1024;
  localparam int DETECTIONS_MAX   = 4096;
  localparam int CLEAR_CYCLES     = 256;
  localparam int RESET_CORE_MIN   = 12;
  localparam int RESET_TRK_MIN    = 8;
  localparam int TRK_DROP_CYCLES  = 4;
  localparam int STALL_LIMIT      = 200000;
  localparam int ERRORS_SHOWN     = 40;

  // Inputs change a little after the edge, as from a register at the
  // sender, so that gated clocks inside the block see settled data.
  localparam real DRIVE_DELAY_NS  = 0.1;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic         det_valid = 1'b0;
  logic         det_ready;
  logic [63:0]  det_data = '0;
  logic         clk_trk;
  logic         rst_trk_n;
  logic         trk_valid = 1'b0;
  logic         trk_ready;
  logic [111:0] trk_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [47:0]  out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings and random numbers
  // --------------------------------------------------------------------------

  string       test_name;
  string       case_folder;
  int          seed;
  real         core_period_ns;
  real         trk_period_ns;
  real         trk_phase_ns;
  longint      cycle_limit;
  logic [63:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic bit chance(int unsigned probability_256);
    return (next_random() & 32'hFF) < probability_256;
  endfunction

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int error_count;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  function automatic string record_text(logic [47:0] record);
    case (record[47:45])
      RECORD_ASSOCIATION:
        return $sformatf("association det %0d track %0d d2 %04h", record[44:30], record[29:22],
                         record[15:0]);
      RECORD_UNASSOCIATED:
        return $sformatf("unassociated det %0d", record[44:30]);
      RECORD_REPLY:
        return $sformatf("reply addr %02h data %08h", record[39:32], record[31:0]);
      RECORD_OVERFLOW:
        return $sformatf("overflow track %0d", record[29:22]);
      RECORD_FRAME_DONE:
        return $sformatf("frame done count %0d frame %0d", record[44:30], record[15:0]);
      default:
        return $sformatf("unknown record %012h", record);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [127:0] stim   [STIM_DEPTH];
  logic [127:0] expected [EXPECT_DEPTH];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    clk_trk = 1'b0;
    core_period_ns = 6.666;
    trk_period_ns = 10.0;
    seed = 1;
    test_name = "workload";
    case_folder = "tests/cases";
    cycle_limit = 3000000;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("trk_period_ns=%f", trk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    void'(next_random());
    trk_phase_ns = 0.1 + real'(next_random() % 9800) / 1000.0;
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(trk_phase_ns);
        forever #(trk_period_ns / 2.0) clk_trk = ~clk_trk;
      end
    join_none
  end

  longint core_cycle;
  longint trk_cycle;

  initial core_cycle = 0;
  initial trk_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_trk) trk_cycle <= trk_cycle + 1;

  // --------------------------------------------------------------------------
  // Bench state shared by the sequencer, drivers and monitor
  // --------------------------------------------------------------------------

  logic [63:0]  det_queue [$];
  logic [111:0] trk_queue [$];
  bit           det_flush;
  bit           trk_flush;
  bit           trk_hold;
  int unsigned  det_gap_256;
  int unsigned  trk_gap_256;
  int unsigned  out_mode;
  int unsigned  out_ready_256;

  int           epoch;
  int           frames_done;
  int           frame_ends;
  int           replies_seen;
  longint       progress_cycle;
  longint       frame_end_cycle  [FRAME_DEPTH];
  longint       frame_done_cycle [FRAME_DEPTH];

  bit           marking;
  int           marked_count;
  longint       marked_first;
  longint       marked_last;

  bit           core_in_reset;
  bit           started;
  longint       core_release_cycle;
  longint       core_assert_trk_cycle;
  bit           core_released_once;

  int           received_count;
  logic [47:0]  received_record [RECEIVED_DEPTH];
  int           received_epoch  [RECEIVED_DEPTH];
  int           received_frame  [RECEIVED_DEPTH];
  int           reply_count;
  logic [47:0]  reply_record [RECEIVED_DEPTH];
  int           reply_epoch  [RECEIVED_DEPTH];

  // --------------------------------------------------------------------------
  // Detection stream driver
  // --------------------------------------------------------------------------

  initial begin
    det_flush = 1'b0;
    det_gap_256 = 0;
  end

  always @(posedge clk_core) begin
    automatic bit holding = det_valid && !det_ready;

    if (det_valid && det_ready && !det_flush) begin
      progress_cycle = core_cycle;
      if (det_data[63:62] == 2'b00 && marking) begin
        if (marked_count == 0)
          marked_first = core_cycle;
        marked_last = core_cycle;
        marked_count++;
      end
      if (det_data[63:62] == 2'b11) begin
        if (frame_ends < FRAME_DEPTH)
          frame_end_cycle[frame_ends] = core_cycle;
        frame_ends++;
      end
    end

    if (det_flush) begin
      det_flush = 1'b0;
      holding = 1'b0;
    end

    if (!holding) begin
      if (det_queue.size() != 0 && !(det_gap_256 != 0 && chance(det_gap_256))) begin
        det_data <= #(DRIVE_DELAY_NS) det_queue.pop_front();
        det_valid <= #(DRIVE_DELAY_NS) 1'b1;
      end else begin
        det_valid <= #(DRIVE_DELAY_NS) 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load stream driver
  // --------------------------------------------------------------------------

  initial begin
    trk_flush = 1'b0;
    trk_hold = 1'b0;
    trk_gap_256 = 0;
  end

  // After any reset the tracker restarts its load only once it has seen
  // trk_ready low, because words taken just after a core reset are dropped.
  always @(posedge clk_trk) begin
    automatic bit holding = trk_valid && !trk_ready;

    if (trk_valid && trk_ready && !trk_flush)
      progress_cycle = core_cycle;

    if (trk_flush) begin
      trk_flush = 1'b0;
      holding = 1'b0;
    end

    if (trk_hold && !trk_ready)
      trk_hold = 1'b0;

    if (!holding) begin
      if (!trk_hold && trk_queue.size() != 0 && !(trk_gap_256 != 0 && chance(trk_gap_256))) begin
        trk_data <= #(DRIVE_DELAY_NS) trk_queue.pop_front();
        trk_valid <= #(DRIVE_DELAY_NS) 1'b1;
      end else begin
        trk_valid <= #(DRIVE_DELAY_NS) 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output stream: ready pattern and monitor
  // --------------------------------------------------------------------------

  logic        last_out_valid = 1'b0;
  logic        last_out_taken = 1'b0;
  logic [47:0] last_out_data = '0;

  initial begin
    out_mode = 0;
    out_ready_256 = 256;
    received_count = 0;
    reply_count = 0;
  end

  always @(posedge clk_core) begin
    case (out_mode)
      0: out_ready <= #(DRIVE_DELAY_NS) 1'b1;
      1: out_ready <= #(DRIVE_DELAY_NS) chance(out_ready_256);
      default: out_ready <= #(DRIVE_DELAY_NS) 1'b0;
    endcase
  end

  always @(posedge clk_core) begin
    if (started && rst_core_n && !core_in_reset) begin
      if (last_out_valid && !last_out_taken) begin
        if (!out_valid)
          fail("out_valid fell before its record transferred");
        else if (out_data != last_out_data)
          fail($sformatf("out_data changed while held: %s to %s", record_text(last_out_data),
                         record_text(out_data)));
      end

      if (out_valid && out_ready) begin
        progress_cycle = core_cycle;
        if (out_data[47:45] == RECORD_REPLY) begin
          if (reply_count < RECEIVED_DEPTH) begin
            reply_record[reply_count] = out_data;
            reply_epoch[reply_count] = epoch;
          end
          reply_count++;
          replies_seen++;
        end else begin
          if (received_count < RECEIVED_DEPTH) begin
            received_record[received_count] = out_data;
            received_epoch[received_count] = epoch;
            received_frame[received_count] = frames_done;
          end
          received_count++;
          if (out_data[47:45] == RECORD_FRAME_DONE) begin
            if (frames_done < FRAME_DEPTH)
              frame_done_cycle[frames_done] = core_cycle;
            frames_done++;
          end
        end
      end
    end
    last_out_valid <= out_valid && rst_core_n;
    last_out_taken <= out_ready;
    last_out_data <= out_data;
  end

  // --------------------------------------------------------------------------
  // Reset and handshake rules at the ports
  // --------------------------------------------------------------------------

  // A reset that falls on this very edge is judged from the next edge on,
  // since the block's asynchronous clear lands later in the same time step.
  // The power-up reset is not judged: from a random start a register behind
  // a reset synchronizer may see no falling edge and clear only at a clock.
  realtime core_assert_time;
  realtime trk_assert_time;

  always @(posedge clk_core) begin
    if (core_released_once && $realtime != core_assert_time) begin
      if ($isunknown({det_ready, out_valid}) && rst_core_n)
        fail("det_ready or out_valid unknown");
      if (!rst_core_n && det_ready)
        fail("det_ready high while rst_core_n is asserted");
      if (!rst_core_n && out_valid)
        fail("out_valid high while rst_core_n is asserted");
      if (rst_core_n && core_released_once && det_ready
          && core_cycle - core_release_cycle < CLEAR_CYCLES)
        fail($sformatf("det_ready high %0d clocks after core reset, inside CLEAR",
                       core_cycle - core_release_cycle));
    end
  end

  always @(posedge clk_trk) begin
    if (core_released_once && $realtime != trk_assert_time && $realtime != core_assert_time) begin
      if ($isunknown(trk_ready) && rst_trk_n)
        fail("trk_ready unknown");
      if (!rst_trk_n && trk_ready)
        fail("trk_ready high while rst_trk_n is asserted");
      if (!rst_core_n && trk_ready && trk_cycle - core_assert_trk_cycle >= TRK_DROP_CYCLES)
        fail("trk_ready still high more than 4 clk_trk clocks into a core reset");
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  int step_index;

  always @(posedge clk_core) begin
    if (started && core_cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d clocks at step %0d", STALL_LIMIT,
                     step_index));
      finish_run();
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached at step %0d", cycle_limit,
                     step_index));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  task automatic reset_assert(input logic [7:0] which);
    if (which[0]) begin
      rst_core_n = 1'b0;
      core_in_reset = 1'b1;
      core_assert_time = $realtime;
      core_assert_trk_cycle = trk_cycle;
      epoch++;
      frames_done = 0;
      frame_ends = 0;
      replies_seen = 0;
      det_queue.delete();
      det_flush = 1'b1;
    end
    if (which[1]) begin
      rst_trk_n = 1'b0;
      trk_assert_time = $realtime;
    end
    trk_queue.delete();
    trk_flush = 1'b1;
    trk_hold = 1'b1;
  endtask

  task automatic reset_release(input logic [7:0] which);
    if (which[1])
      rst_trk_n = 1'b1;
    if (which[0]) begin
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      @(posedge clk_core);
      core_release_cycle = core_cycle;
      core_released_once = 1'b1;
    end
  endtask

  function automatic real reset_minimum_ns();
    real core_ns = RESET_CORE_MIN * core_period_ns;
    real trk_ns = RESET_TRK_MIN * trk_period_ns;
    return core_ns > trk_ns ? core_ns : trk_ns;
  endfunction

  task automatic run_steps();
    logic [127:0] step;
    logic [7:0]   opcode;
    logic [7:0]   aux;
    logic [111:0] payload;

    for (step_index = 0; step_index < STIM_DEPTH; step_index++) begin
      step = stim[step_index];
      opcode = step[127:120];
      aux = step[119:112];
      payload = step[111:0];
      progress_cycle = core_cycle;
      case (opcode)
        OP_END:
          return;
        OP_DET:
          det_queue.push_back(payload[63:0]);
        OP_TRK:
          trk_queue.push_back(payload);
        OP_WAIT_FRAMES:
          while (frames_done < int'(payload[31:0]))
            @(negedge clk_core);
        OP_WAIT_DET_IDLE:
          while (det_queue.size() != 0 || det_valid)
            @(negedge clk_core);
        OP_WAIT_TRK_IDLE:
          while (trk_queue.size() != 0 || trk_valid)
            @(negedge clk_trk);
        OP_WAIT_CYCLES:
          repeat (int'(payload[31:0]))
            @(negedge clk_core);
        OP_WAIT_PS:
          #(real'(payload[31:0]) / 1000.0);
        OP_WAIT_REPLIES:
          while (replies_seen < int'(payload[31:0]))
            @(negedge clk_core);
        OP_WAIT_RESET_MIN:
          #(reset_minimum_ns() + real'(payload[31:0]) / 1000.0);
        OP_WAIT_RANDOM_PS:
          #(real'(next_random() % (payload[31:0] + 1)) / 1000.0);
        OP_EXPECT_PENDING:
          if (det_queue.size() + int'(det_valid) != int'(payload[31:0]))
            fail($sformatf("%0d detection-stream words pending at step %0d, %0d expected",
                           det_queue.size() + int'(det_valid), step_index, payload[31:0]));
        OP_RESET_ASSERT:
          reset_assert(aux);
        OP_RESET_RELEASE:
          reset_release(aux);
        OP_OUT_READY: begin
          out_mode = aux;
          out_ready_256 = payload[8:0];
        end
        OP_DET_GAPS:
          det_gap_256 = payload[8:0];
        OP_TRK_GAPS:
          trk_gap_256 = payload[8:0];
        OP_MARK_START: begin
          marking = 1'b1;
          marked_count = 0;
        end
        OP_MARK_STOP:
          report_interval(aux);
        OP_LATENCY:
          check_latency(int'(payload[15:0]), int'(payload[63:32]));
        default:
          fail($sformatf("unknown step %02h at %0d", opcode, step_index));
      endcase
    end
  endtask

  task automatic report_interval(input logic [7:0] figure);
    real interval;
    marking = 1'b0;
    if (marked_count < 2) begin
      fail("too few detections to measure an interval");
      return;
    end
    interval = real'(marked_last - marked_first) / real'(marked_count - 1);
    if (figure == 0)
      $display("FIGURE detection_interval_cycles %0.3f", interval);
    else
      $display("FIGURE cluster_detection_interval_cycles %0.3f", interval);
    $display("NOTE %0d detections accepted in %0d clocks", marked_count,
             marked_last - marked_first + 1);
  endtask

  task automatic check_latency(input int frame, input int bound);
    longint latency;
    while (frames_done <= frame)
      @(negedge clk_core);
    latency = frame_done_cycle[frame] - frame_end_cycle[frame];
    $display("FIGURE frame_done_latency_cycles %0d", latency);
    if (latency > bound)
      fail($sformatf("frame done %0d clocks after frame end, limit %0d", latency, bound));
  endtask

  // --------------------------------------------------------------------------
  // Final comparison
  // --------------------------------------------------------------------------

  int releases_value [longint];

  function automatic longint frame_key(input int epoch_number, input int frame);
    return longint'(epoch_number) << 32 | longint'(frame);
  endfunction

  task automatic check_replies();
    int expected_index;
    int received_index;
    int epoch_number;
    int lanes_index;
    logic [127:0] item;
    logic [47:0] mask;
    logic [47:0] value;
    int position [int];
    int base [int];

    // first reply of each epoch in arrival order
    for (int i = reply_count - 1; i >= 0; i--)
      base[reply_epoch[i]] = i;
    for (int i = 0; i < reply_count; i++)
      position[reply_epoch[i]] = position.exists(reply_epoch[i])
                                 ? position[reply_epoch[i]] + 1 : 1;

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      item = expected[i];
      if (item[127:124] == ENTRY_END)
        break;
      epoch_number = int'(item[119:112]);
      expected_index = int'(item[111:96]);
      received_index = base.exists(epoch_number) ? base[epoch_number] + expected_index : -1;
      if (!position.exists(epoch_number) || expected_index >= position[epoch_number])
        received_index = -1;
      if (item[127:124] == ENTRY_REPLY) begin
        mask = item[95:48];
        value = item[47:0];
        if (received_index < 0) begin
          if (!item[120])
            fail($sformatf("epoch %0d reply %0d missing: expected %s", epoch_number,
                           expected_index, record_text(value)));
        end else if ((reply_record[received_index] & mask) != (value & mask)) begin
          fail($sformatf("epoch %0d reply %0d: got %s, expected %s (mask %08h)", epoch_number,
                         expected_index, record_text(reply_record[received_index]),
                         record_text(value), mask[31:0]));
        end
      end else if (item[127:124] == ENTRY_RELEASES && received_index >= 0) begin
        releases_value[frame_key(epoch_number, int'(item[15:0]))] =
          int'(reply_record[received_index][15:0]);
      end else if (item[127:124] == ENTRY_LANES && received_index >= 0) begin
        $display("FIGURE gate_lanes %0d", reply_record[received_index][4:0]);
      end
    end

    // phases seen in STATUS replies
    begin
      logic [7:0] phases = '0;
      for (int i = 0; i < reply_count && i < RECEIVED_DEPTH; i++)
        if (reply_record[i][39:32] == 8'h02 && reply_record[i][2:0] < 3'd5)
          phases[reply_record[i][2:0]] = 1'b1;
      if (phases != 0)
        $display("NOTE STATUS phases seen %b (READOUT DRAIN DETECT LOAD CLEAR)", phases[4:0]);
    end

    // replies beyond the expected ones
    foreach (position[epoch_key]) begin
      int expected_count = 0;
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        if (expected[i][127:124] == ENTRY_END)
          break;
        if (expected[i][127:124] == ENTRY_REPLY && int'(expected[i][119:112]) == epoch_key)
          expected_count++;
      end
      if (position[epoch_key] > expected_count)
        fail($sformatf("epoch %0d: %0d replies, %0d expected", epoch_key,
                       position[epoch_key], expected_count));
    end
  endtask

  // Per-frame working tables
  int          kept_count [DETECTIONS_MAX];
  logic [7:0]  kept_track [DETECTIONS_MAX][3];
  logic [15:0] kept_d2    [DETECTIONS_MAX][3];
  int          leaves     [DETECTIONS_MAX];
  bit          holder_valid [256];
  int          holder_detection [256];
  logic [15:0] holder_d2 [256];

  function automatic bit ranks_before(input logic [15:0] d2_a, input int det_a,
                                      input logic [15:0] d2_b, input int det_b);
    return d2_a < d2_b || (d2_a == d2_b && det_a < det_b);
  endfunction

  task automatic check_frame(input int header, input int next_header);
    logic [127:0] item;
    int           epoch_number;
    int           frame;
    bit           exact;
    bit           aborted;
    int           detections;
    int           pool [logic [47:0]];
    int           overflow_pool [logic [47:0]];
    bit           seen_association;
    int           last_track;
    int           frame_records;
    bit           frame_done_seen;
    string        label;
    longint       key;

    item = expected[header];
    epoch_number = int'(item[119:112]);
    frame = int'(item[111:96]);
    exact = item[120];
    aborted = item[121];
    detections = int'(item[15:0]);
    key = frame_key(epoch_number, frame);
    label = $sformatf("epoch %0d frame %0d", epoch_number, frame);
    if (!exact && releases_value.exists(key) && releases_value[key] == 0)
      exact = 1'b1;

    for (int d = 0; d < DETECTIONS_MAX; d++) begin
      kept_count[d] = 0;
      leaves[d] = 0;
    end
    for (int t = 0; t < 256; t++)
      holder_valid[t] = 1'b0;

    for (int i = header + 1; i < next_header; i++) begin
      item = expected[i];
      if (item[127:124] == ENTRY_RECORD) begin
        pool[item[47:0]] = pool.exists(item[47:0]) ? pool[item[47:0]] + 1 : 1;
        if (item[47:45] == RECORD_OVERFLOW)
          overflow_pool[item[47:0]] = overflow_pool.exists(item[47:0])
                                      ? overflow_pool[item[47:0]] + 1 : 1;
      end else if (item[127:124] == ENTRY_KEPT) begin
        automatic int number = int'(item[44:30]);
        automatic int slot = int'(item[121:120]);
        kept_track[number][slot] = item[29:22];
        kept_d2[number][slot] = item[15:0];
        if (slot + 1 > kept_count[number])
          kept_count[number] = slot + 1;
      end
    end

    seen_association = 1'b0;
    last_track = -1;
    frame_records = 0;
    frame_done_seen = 1'b0;
    for (int r = 0; r < received_count && r < RECEIVED_DEPTH; r++) begin
      automatic logic [47:0] record = received_record[r];
      automatic int number = int'(record[44:30]);
      automatic int track = int'(record[29:22]);
      if (received_epoch[r] != epoch_number || received_frame[r] != frame)
        continue;
      frame_records++;

      if (aborted) begin
        if (!pool.exists(record) || pool[record] == 0)
          fail($sformatf("%s (cut by reset): unexpected %s", label, record_text(record)));
        else
          pool[record]--;
        continue;
      end

      if (exact) begin
        if (!pool.exists(record) || pool[record] == 0)
          fail($sformatf("%s: unexpected %s", label, record_text(record)));
        else
          pool[record]--;
      end

      case (record[47:45])
        RECORD_ASSOCIATION: begin
          if (track <= last_track)
            fail($sformatf("%s: association of track %0d after track %0d", label, track,
                           last_track));
          last_track = track;
          seen_association = 1'b1;
          if (number >= detections)
            fail($sformatf("%s: %s beyond the %0d detections", label, record_text(record),
                           detections));
          else begin
            automatic bit found = 1'b0;
            leaves[number]++;
            for (int k = 0; k < kept_count[number]; k++)
              if (kept_track[number][k] == record[29:22] && kept_d2[number][k] == record[15:0])
                found = 1'b1;
            if (!found)
              fail($sformatf("%s: %s is not a kept candidate", label, record_text(record)));
          end
          if (holder_valid[track])
            fail($sformatf("%s: track %0d associated twice", label, track));
          holder_valid[track] = 1'b1;
          holder_detection[track] = number;
          holder_d2[track] = record[15:0];
        end
        RECORD_UNASSOCIATED: begin
          if (seen_association)
            fail($sformatf("%s: %s after an association", label, record_text(record)));
          if (number >= detections)
            fail($sformatf("%s: %s beyond the %0d detections", label, record_text(record),
                           detections));
          else
            leaves[number]++;
        end
        RECORD_OVERFLOW: begin
          if (seen_association)
            fail($sformatf("%s: %s after an association", label, record_text(record)));
          if (!overflow_pool.exists(record) || overflow_pool[record] == 0) begin
            if (!exact)
              fail($sformatf("%s: unexpected %s", label, record_text(record)));
          end else begin
            overflow_pool[record]--;
          end
        end
        RECORD_FRAME_DONE: begin
          frame_done_seen = 1'b1;
          if (!pool.exists(record) && !exact)
            fail($sformatf("%s: %s not expected", label, record_text(record)));
        end
        default:
          fail($sformatf("%s: %s", label, record_text(record)));
      endcase
    end

    if (aborted)
      return;

    if (!frame_done_seen)
      fail($sformatf("%s: no frame-done record", label));

    if (exact) begin
      foreach (pool[record])
        if (pool[record] != 0)
          fail($sformatf("%s: missing %s", label, record_text(record)));
    end else begin
      foreach (overflow_pool[record])
        if (overflow_pool[record] != 0)
          fail($sformatf("%s: missing %s", label, record_text(record)));
      for (int d = 0; d < detections && d < DETECTIONS_MAX; d++) begin
        if (leaves[d] != 1)
          fail($sformatf("%s: detection %0d left %0d times", label, d, leaves[d]));
      end
      check_preference(label, detections);
      $display("NOTE %s: RELEASES %0s, checked by invariants", label,
               releases_value.exists(key) ? $sformatf("%0d", releases_value[key]) : "unread");
    end
  endtask

  // Every candidate that a detection tried before the one it holds, and the
  // first candidate of one that left unassociated, ends with a holder that
  // ranks before it. Releases of holding entries cannot break this.
  task automatic check_preference(input string label, input int detections);
    for (int d = 0; d < detections && d < DETECTIONS_MAX; d++) begin
      automatic int held = -1;
      automatic int limit;
      for (int k = 0; k < kept_count[d]; k++)
        if (holder_valid[kept_track[d][k]] && holder_detection[kept_track[d][k]] == d)
          held = k;
      limit = held >= 0 ? held : (kept_count[d] > 0 ? 1 : 0);
      for (int k = 0; k < limit; k++) begin
        automatic int track = int'(kept_track[d][k]);
        if (!holder_valid[track]
            || !ranks_before(holder_d2[track], holder_detection[track], kept_d2[d][k], d))
          fail($sformatf("%s: detection %0d gave up track %0d (d2 %04h) to %s", label, d,
                         track, kept_d2[d][k],
                         holder_valid[track]
                         ? $sformatf("detection %0d d2 %04h", holder_detection[track],
                                     holder_d2[track])
                         : "nobody"));
      end
    end
  endtask

  task automatic check_frames();
    int headers [$];
    int total = 0;
    longint known [longint];

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i][127:124] == ENTRY_END) begin
        headers.push_back(i);
        break;
      end
      if (expected[i][127:124] == ENTRY_FRAME) begin
        headers.push_back(i);
        known[frame_key(int'(expected[i][119:112]), int'(expected[i][111:96]))] = 1;
      end
    end
    for (int h = 0; h + 1 < headers.size(); h++)
      check_frame(headers[h], headers[h + 1]);

    for (int r = 0; r < received_count && r < RECEIVED_DEPTH; r++) begin
      if (!known.exists(frame_key(received_epoch[r], received_frame[r]))) begin
        total++;
        if (total <= 5)
          fail($sformatf("record of no expected frame (epoch %0d frame %0d): %s",
                         received_epoch[r], received_frame[r],
                         record_text(received_record[r])));
      end
    end
    if (received_count > RECEIVED_DEPTH)
      fail("more records than the bench can keep");
  endtask

  task automatic finish_run();
    check_replies();
    check_frames();
    $display("NOTE %0d records and %0d replies in %0d clocks", received_count, reply_count,
             core_cycle);
    if (error_count != 0) begin
      $display("NOTE %0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // Both resets fall just after time 0, so that asynchronous clears act on
  // an edge whatever state the block starts in.
  initial begin
    rst_core_n = 1'b1;
    rst_trk_n = 1'b1;
    #(0.05);
    rst_core_n = 1'b0;
    rst_trk_n = 1'b0;
  end

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    epoch = 0;
    frames_done = 0;
    frame_ends = 0;
    replies_seen = 0;
    error_count = 0;
    marking = 1'b0;
    marked_count = 0;
    core_in_reset = 1'b1;
    started = 1'b0;
    core_released_once = 1'b0;
    core_release_cycle = 0;
    core_assert_trk_cycle = 0;
    core_assert_time = -1.0;
    trk_assert_time = -1.0;
    progress_cycle = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {ENTRY_END, 124'd0};
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {OP_END, 120'd0};

    #1;
    $display("NOTE test %s seed %0d clk_core %0.3f ns clk_trk %0.3f ns phase %0.3f ns",
             test_name, seed, core_period_ns, trk_period_ns, trk_phase_ns);
    $readmemh({case_folder, "/", test_name, ".stim.hex"}, stim);
    $readmemh({case_folder, "/", test_name, ".expect.hex"}, expected);
    if (stim[0][127:120] == OP_END || expected[0][127:124] == ENTRY_END) begin
      fail($sformatf("no case files read for test %s", test_name));
      finish_run();
    end

    @(posedge clk_core);
    started = 1'b1;
    run_steps();

    // drain what is still in flight
    while (det_queue.size() != 0 || det_valid || trk_queue.size() != 0 || trk_valid)
      @(negedge clk_core);
    repeat (600)
      @(negedge clk_core);
    finish_run();
  end

endmodule
