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
  localparam logic [7:0] OP_TEST_MODE      = 8'h22;
  localparam logic [7:0] OP_OUT_READY      = 8'h30;
  localparam logic [7:0] OP_DET_GAPS       = 8'h31;
  localparam logic [7:0] OP_TRK_GAPS       = 8'h32;
  localparam logic [7:0] OP_MARK_START     = 8'h40;
  localparam logic [7:0] OP_MARK_STOP      = 8'h41;
  localparam logic [7:0] OP_LATENCY        = 8'h42;
  localparam logic [7:0] OP_CLAIM_WATCH    = 8'h43;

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

  // Claim write limit of the requirements, and the macro enable timing of
  // the specification, in clocks
  localparam int CLAIM_LATENCY_LIMIT = 18;
  localparam int GEOMETRY_READ_CYCLE = 3;
  localparam int TAG_READ_DELAY      = 6;
  localparam int TAG_WRITE_DELAY     = 3;
  localparam int CLAIM_WRITE_DELAY   = 3;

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

  // Synchronizer variation of tb/tgs_sync_model.sv. A change this close to
  // an edge may resolve late; it stays below the clk_core period, so that at
  // most one bit of a Gray-coded pointer is ever in doubt at one edge.
  localparam real SYNC_FRESH_NS = 5.0;
  bit          sync_variation;
  bit          probes_expected;
  int          sync_models;
  int          sync_delays;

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
    sync_variation = $test$plusargs("sync_variation");
    probes_expected = $test$plusargs("probes");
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

  int           detection_counter;
  longint       edge_time_cycle;
  realtime      edge_time;

  int           received_count;
  logic [47:0]  received_record [RECEIVED_DEPTH];
  int           received_epoch  [RECEIVED_DEPTH];
  int           received_frame  [RECEIVED_DEPTH];
  int           reply_count;
  logic [47:0]  reply_record [RECEIVED_DEPTH];
  int           reply_epoch  [RECEIVED_DEPTH];

  // --------------------------------------------------------------------------
  // Claim latency of isolated detections: state
  // --------------------------------------------------------------------------

  // A watched detection displaces a holder that has no candidate left, so
  // the holder's unassociated record enters the output FIFO at the edge of
  // the claim's write and, with the FIFO empty and out_ready at 1, transfers
  // RECORD_DELAY edges later.
  localparam int RECORD_DELAY = 2;

  typedef struct {
    int     number;
    longint cycle;
    int     holder;
    longint write_clock;
  } watched_t;

  bit       watch_next;
  int       watch_holder;
  watched_t watched [$];
  int       latency_count;
  longint   latency_max;
  longint   latency_min;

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
      if (det_data[63:62] == 2'b00)
        detection_accepted(det_data);
      if (det_data[63:62] == 2'b11) begin
        if (frame_ends < FRAME_DEPTH)
          frame_end_cycle[frame_ends] = core_cycle;
        frame_ends++;
        detection_counter = 0;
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

  // Records are not judged in test mode, where the SRAMs are off and no
  // result is specified.
  always @(posedge clk_core) begin
    if (started && rst_core_n && !core_in_reset && !test_mode) begin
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
          if (out_data[47:45] == RECORD_UNASSOCIATED)
            record_left(int'(out_data[44:30]), core_cycle);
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
    while (watched.size() != 0
           && core_cycle - watched[0].cycle > CLAIM_LATENCY_LIMIT + RECORD_DELAY) begin
      fail($sformatf("detection %0d accepted at clock %0d: no record of holder %0d within %0d clocks",
                     watched[0].number, watched[0].cycle, watched[0].holder,
                     CLAIM_LATENCY_LIMIT + RECORD_DELAY));
      void'(watched.pop_front());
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
    if (core_released_once && $realtime != core_assert_time && !test_mode) begin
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
    if (core_released_once && $realtime != trk_assert_time && $realtime != core_assert_time
        && !test_mode) begin
      if ($isunknown(trk_ready) && rst_trk_n)
        fail("trk_ready unknown");
      if (!rst_trk_n && trk_ready)
        fail("trk_ready high while rst_trk_n is asserted");
      if (!rst_core_n && trk_ready && trk_cycle - core_assert_trk_cycle >= TRK_DROP_CYCLES)
        fail("trk_ready still high more than 4 clk_trk clocks into a core reset");
    end
  end

  // --------------------------------------------------------------------------
  // Macro enables, seen by the probes bound into the kit's SRAM models
  // --------------------------------------------------------------------------

  localparam int PROBE_GEOMETRY    = 0;
  localparam int PROBE_TAG         = 1;
  localparam int PROBE_CLAIM_READ  = 2;
  localparam int PROBE_CLAIM_WRITE = 3;

  typedef struct {
    longint          cycle;
    logic [3:0]      banks;
    logic [3:0][7:0] address;
  } cell_access_t;

  int           probe_count [4];
  bit           probe_seen  [4][4][4];

  // accesses at the last clk_core edge
  bit           geometry_on    [4][4];
  bit           geometry_write [4][4];
  logic [7:0]   geometry_addr  [4][4];
  bit           tag_on    [4];
  bit           tag_write [4];
  logic [7:0]   tag_addr  [4];
  logic [31:0]  tag_data  [4];
  bit           claim_read_on;
  logic [7:0]   claim_read_addr;
  bit           claim_write_on;
  logic [7:0]   claim_write_addr;
  logic [31:0]  claim_write_data;

  // what later edges are judged against
  cell_access_t detection_reads [$];
  cell_access_t geometry_reads  [longint];
  cell_access_t bin_reads       [longint];
  cell_access_t bin_writes      [longint];
  logic [7:0]   claim_reads     [longint];
  longint       clear_edge;
  int           clear_next;

  function automatic int index_after(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        automatic int value = 0;
        automatic int j = i + key.len();
        if (j >= path.len() || path[j] < 8'h30 || path[j] > 8'h39)
          return -1;
        while (j < path.len() && path[j] >= 8'h30 && path[j] <= 8'h39) begin
          value = value * 10 + int'(path[j] - 8'h30);
          j++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic string probe_name(input int kind, input int bank, input int macro);
    case (kind)
      PROBE_GEOMETRY: return $sformatf("geometry macro %0d of bank %0d", macro, bank);
      PROBE_TAG:      return $sformatf("tag macro of bank %0d", bank);
      PROBE_CLAIM_READ: return "claim table port A";
      default:        return "claim table port B";
    endcase
  endfunction

  task automatic probe_register(input int kind, input string path, output int bank,
                                output int macro);
    bank = (kind == PROBE_GEOMETRY || kind == PROBE_TAG) ? index_after(path, "g_bank[") : 0;
    macro = (kind == PROBE_GEOMETRY) ? index_after(path, "g_macro[") : 0;
    if (kind < 0 || kind > 3 || bank < 0 || bank > 3 || macro < 0 || macro > 3
        || probe_seen[kind][bank][macro]) begin
      fail($sformatf("macro probe in an unexpected place: %s", path));
      bank = 0;
      macro = 0;
    end else begin
      probe_seen[kind][bank][macro] = 1'b1;
      probe_count[kind]++;
    end
  endtask

  task automatic check_probes();
    if (probe_count[PROBE_GEOMETRY] != 16 || probe_count[PROBE_TAG] != 4
        || probe_count[PROBE_CLAIM_READ] != 1 || probe_count[PROBE_CLAIM_WRITE] != 1)
      fail($sformatf("macro probes: %0d geometry, %0d tag, %0d and %0d claim ports",
                     probe_count[PROBE_GEOMETRY], probe_count[PROBE_TAG],
                     probe_count[PROBE_CLAIM_READ], probe_count[PROBE_CLAIM_WRITE]));
  endtask

  // Called by a probe at each clock edge at which its memory enable is 1
  task automatic macro_access(input int kind, input int bank, input int macro, input bit write,
                              input bit read, input logic [7:0] address,
                              input logic [63:0] data);
    if (test_mode) begin
      fail($sformatf("%s enabled at clock %0d while test_mode is 1",
                     probe_name(kind, bank, macro), core_cycle));
      return;
    end
    if (kind == PROBE_CLAIM_READ ? (write || !read)
        : kind == PROBE_CLAIM_WRITE ? (read || !write) : (write == read))
      fail($sformatf("%s enabled with read enable %0d and write enable %0d at clock %0d",
                     probe_name(kind, bank, macro), read, write, core_cycle));
    case (kind)
      PROBE_GEOMETRY: begin
        geometry_on[bank][macro] = 1'b1;
        geometry_write[bank][macro] = write;
        geometry_addr[bank][macro] = address;
      end
      PROBE_TAG: begin
        tag_on[bank] = 1'b1;
        tag_write[bank] = write;
        tag_addr[bank] = address;
        tag_data[bank] = data[31:0];
      end
      PROBE_CLAIM_READ: begin
        claim_read_on = 1'b1;
        claim_read_addr = address;
      end
      default: begin
        claim_write_on = 1'b1;
        claim_write_addr = address;
        claim_write_data = data[31:0];
      end
    endcase
  endtask

  task automatic forget_accesses();
    detection_reads.delete();
    geometry_reads.delete();
    bin_reads.delete();
    bin_writes.delete();
    claim_reads.delete();
    clear_next = -1;
  endtask

  // The 2 x 2 cells that a detection reads, one a bank, as section 3.2 and
  // 7.2 of the interface specification place them
  function automatic cell_access_t detection_cells(input logic [63:0] packet,
                                                   input longint cycle);
    cell_access_t cells;
    logic [4:0]   range_cell = packet[10:6];
    logic [4:0]   doppler_cell = packet[20:16];
    logic         range_upper = packet[5];
    logic         doppler_upper = packet[15];
    logic         on_grid = range_upper ? range_cell != 5'd31 : range_cell != 5'd0;
    logic [3:0]   range_next = range_upper ? range_cell[4:1] + 4'(range_cell[0])
                                           : range_cell[4:1] - 4'(!range_cell[0]);
    logic [3:0]   doppler_next = doppler_upper ? doppler_cell[4:1] + 4'(doppler_cell[0])
                                               : doppler_cell[4:1] - 4'(!doppler_cell[0]);
    cells.cycle = cycle;
    for (int bank = 0; bank < 4; bank++) begin
      automatic bit own_range = range_cell[0] == bank[1];
      automatic bit own_doppler = doppler_cell[0] == bank[0];
      cells.banks[bank] = own_range || on_grid;
      cells.address[bank] = {own_range ? range_cell[4:1] : range_next,
                             own_doppler ? doppler_cell[4:1] : doppler_next};
    end
    return cells;
  endfunction

  task automatic detection_accepted(input logic [63:0] packet);
    if (!test_mode) begin
      if (probe_count[PROBE_GEOMETRY] != 0)
        detection_reads.push_back(detection_cells(packet, core_cycle));
      if (watch_next)
        watched.push_back('{detection_counter, core_cycle, watch_holder, -1});
      watch_next = 1'b0;
    end
    detection_counter = (detection_counter + 1) % 32768;
  endtask

  always @(posedge clk_core) begin
    edge_time = $realtime;
    edge_time_cycle = core_cycle;
  end

  always @(negedge clk_core)
    check_macro_edge();

  task automatic check_macro_edge();
    longint      clock = edge_time_cycle;
    bit          judged = core_released_once && !core_in_reset && !test_mode
                          && edge_time > core_assert_time;
    logic [3:0]  read_banks = '0;
    logic [3:0]  write_banks = '0;
    logic [3:0]  tag_reads = '0;
    logic [3:0]  tag_writes = '0;
    logic [3:0][7:0] read_address = '0;
    logic [3:0][7:0] tag_address = '0;

    if (judged) begin

      // geometry macros of one bank act together
      for (int bank = 0; bank < 4; bank++) begin
        automatic bit any_on = 1'b0;
        automatic bit differ = 1'b0;
        for (int macro = 0; macro < 4; macro++) begin
          any_on |= geometry_on[bank][macro];
          if (geometry_on[bank][macro] != geometry_on[bank][0]
              || (geometry_on[bank][macro]
                  && (geometry_write[bank][macro] != geometry_write[bank][0]
                      || geometry_addr[bank][macro] != geometry_addr[bank][0])))
            differ = 1'b1;
        end
        if (differ)
          fail($sformatf("geometry macros of bank %0d not enabled together at clock %0d",
                         bank, clock));
        if (any_on) begin
          for (int macro = 0; macro < 4; macro++) begin
            if (geometry_on[bank][macro]) begin
              if (geometry_write[bank][macro])
                write_banks[bank] = 1'b1;
              else
                read_banks[bank] = 1'b1;
              read_address[bank] = geometry_addr[bank][macro];
            end
          end
        end
      end

      // geometry reads, one for each detection in order
      if (read_banks != 0) begin
        if (detection_reads.size() == 0) begin
          fail($sformatf("geometry read of banks %b at clock %0d with no detection waiting",
                         read_banks, clock));
        end else begin
          automatic cell_access_t expected = detection_reads.pop_front();
          automatic bit wrong = expected.banks != read_banks;
          for (int bank = 0; bank < 4; bank++)
            if (expected.banks[bank] && expected.address[bank] != read_address[bank])
              wrong = 1'b1;
          if (wrong || clock - expected.cycle < GEOMETRY_READ_CYCLE)
            fail($sformatf("geometry read of banks %b at %h at clock %0d, expected banks %b at %h, %0d or more clocks after clock %0d",
                           read_banks, read_address, clock, expected.banks, expected.address,
                           GEOMETRY_READ_CYCLE, expected.cycle));
        end
        geometry_reads[clock] = '{clock, read_banks, read_address};
      end

      // geometry writes, one clock after binning's tag write
      if (write_banks != 0) begin
        automatic int bank = 0;
        for (int b = 0; b < 4; b++)
          if (write_banks[b])
            bank = b;
        if ($countones(write_banks) != 1 || !bin_writes.exists(clock - 1)
            || bin_writes[clock - 1].banks != write_banks
            || bin_writes[clock - 1].address[bank] != geometry_addr[bank][0])
          fail($sformatf("geometry write of banks %b at clock %0d without a tag write of binning a clock before",
                         write_banks, clock));
      end

      // tag macros
      for (int bank = 0; bank < 4; bank++) begin
        if (tag_on[bank]) begin
          if (tag_write[bank])
            tag_writes[bank] = 1'b1;
          else
            tag_reads[bank] = 1'b1;
          tag_address[bank] = tag_addr[bank];
        end
      end

      if (geometry_reads.exists(clock - TAG_READ_DELAY)) begin
        automatic cell_access_t expected = geometry_reads[clock - TAG_READ_DELAY];
        automatic bit wrong = expected.banks != tag_reads;
        for (int bank = 0; bank < 4; bank++)
          if (expected.banks[bank] && expected.address[bank] != tag_address[bank])
            wrong = 1'b1;
        if (wrong)
          fail($sformatf("tag read of banks %b at %h at clock %0d, expected banks %b at %h, %0d clocks after the geometry read",
                         tag_reads, tag_address, clock, expected.banks, expected.address,
                         TAG_READ_DELAY));
      end else if (tag_reads != 0) begin
        if ($countones(tag_reads) != 1)
          fail($sformatf("tag read of banks %b at clock %0d is neither a detection's nor binning's",
                         tag_reads, clock));
        else
          bin_reads[clock] = '{clock, tag_reads, tag_address};
      end

      if (tag_writes == 4'b1111) begin
        automatic bit clear = 1'b1;
        for (int bank = 0; bank < 4; bank++)
          if (tag_address[bank] != tag_address[0] || tag_data[bank] != '0)
            clear = 1'b0;
        if (!clear || (tag_address[0] != 8'd0
                       && (clock != clear_edge + 1 || int'(tag_address[0]) != clear_next)))
          fail($sformatf("tag clear write at %h data %h at clock %0d out of order",
                         tag_address, tag_data[0], clock));
        clear_edge = clock;
        clear_next = int'(tag_address[0]) + 1;
      end else if (tag_writes != 0) begin
        automatic int bank = 0;
        for (int b = 0; b < 4; b++)
          if (tag_writes[b])
            bank = b;
        if ($countones(tag_writes) != 1 || !bin_reads.exists(clock - TAG_WRITE_DELAY)
            || bin_reads[clock - TAG_WRITE_DELAY].banks != tag_writes
            || bin_reads[clock - TAG_WRITE_DELAY].address[bank] != tag_address[bank])
          fail($sformatf("tag write of banks %b at %h at clock %0d without binning's read %0d clocks before",
                         tag_writes, tag_address, clock, TAG_WRITE_DELAY));
        bin_writes[clock] = '{clock, tag_writes, tag_address};
      end

      // claim table
      if (claim_read_on)
        claim_reads[clock] = claim_read_addr;
      if (claim_write_on) begin
        if (claim_write_data[31]) begin
          if (!claim_reads.exists(clock - CLAIM_WRITE_DELAY)
              || claim_reads[clock - CLAIM_WRITE_DELAY] != claim_write_addr)
            fail($sformatf("claim of track %0d written at clock %0d without its read %0d clocks before",
                           claim_write_addr, clock, CLAIM_WRITE_DELAY));
          claim_written(int'(claim_write_data[30:16]), clock);
        end else if (claim_write_data != '0) begin
          fail($sformatf("claim table word %h written at clock %0d with the valid bit clear",
                         claim_write_data, clock));
        end
      end

    end

    foreach (geometry_reads[key])
      if (key < clock - 16)
        geometry_reads.delete(key);
    foreach (bin_reads[key])
      if (key < clock - 16)
        bin_reads.delete(key);
    foreach (bin_writes[key])
      if (key < clock - 16)
        bin_writes.delete(key);
    foreach (claim_reads[key])
      if (key < clock - 16)
        claim_reads.delete(key);

    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < 4; macro++)
        geometry_on[bank][macro] = 1'b0;
      tag_on[bank] = 1'b0;
    end
    claim_read_on = 1'b0;
    claim_write_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Claim latency of isolated detections: measurement
  // --------------------------------------------------------------------------

  // Write of a claim at port B of the claim table, seen by a probe
  task automatic claim_written(input int number, input longint clock);
    foreach (watched[i])
      if (watched[i].number == number && watched[i].write_clock < 0)
        watched[i].write_clock = clock;
  endtask

  // Unassociated record at the output, with the clock of its transfer
  task automatic record_left(input int number, input longint clock);
    foreach (watched[i]) begin
      if (watched[i].holder == number) begin
        automatic longint written = clock - RECORD_DELAY;
        automatic longint latency = written - watched[i].cycle;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > CLAIM_LATENCY_LIMIT)
          fail($sformatf("detection %0d: claim written %0d clocks after acceptance, limit %0d",
                         watched[i].number, latency, CLAIM_LATENCY_LIMIT));
        if (probe_count[PROBE_CLAIM_WRITE] != 0 && watched[i].write_clock != written)
          fail($sformatf("detection %0d: claim written at clock %0d, holder %0d left at clock %0d",
                         watched[i].number, watched[i].write_clock, number, clock));
        watched.delete(i);
        return;
      end
    end
  endtask

  task automatic claim_watch(input logic [7:0] action, input int holder);
    if (action == 8'd1) begin
      watch_next = 1'b1;
      watch_holder = holder;
      return;
    end
    if (watched.size() != 0)
      fail($sformatf("%0d watched detections without the record of their holder",
                     watched.size()));
    watched.delete();
    if (latency_count == 0) begin
      fail("no claim of a watched detection");
      return;
    end
    $display("FIGURE claim_latency_cycles %0d", latency_max);
    $display("NOTE %0d isolated claims written %0d to %0d clocks after acceptance",
             latency_count, latency_min, latency_max);
  endtask

  task automatic set_test_mode(input bit level);
    test_mode = level;
    forget_accesses();
    watched.delete();
    $display("NOTE test_mode %0d from clock %0d", level, core_cycle);
  endtask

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
      detection_counter = 0;
      forget_accesses();
      watched.delete();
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
        OP_TEST_MODE:
          set_test_mode(aux[0]);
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
        OP_CLAIM_WATCH:
          claim_watch(aux, int'(payload[14:0]));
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
    if (probe_count[PROBE_GEOMETRY] != 0 && detection_reads.size() != 0)
      fail($sformatf("%0d accepted detections never read the grid", detection_reads.size()));
    if (sync_variation)
      $display("NOTE %0d synchronizers varied, %0d changes taken one clock late", sync_models,
               sync_delays);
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
    detection_counter = 0;
    watch_next = 1'b0;
    watch_holder = -1;
    latency_count = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    clear_next = -1;
    clear_edge = -1;
    edge_time = -1.0;
    edge_time_cycle = 0;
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
    if (probes_expected || probe_count[PROBE_GEOMETRY] != 0)
      check_probes();
    if (sync_variation && sync_models == 0)
      fail("+sync_variation without a synchronizer model bound");
    if (sync_variation)
      $display("NOTE synchronizer variation on, seed %0d: a change less than %0.1f ns before an edge may be taken one clock late",
               seed, SYNC_FRESH_NS);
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
