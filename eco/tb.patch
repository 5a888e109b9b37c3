--- a/tb/tgs_tb.sv
+++ b/tb/tgs_tb.sv
@@ -119,6 +119,9 @@
 
   string       test_name;
   string       case_folder;
+  string       case_names [$];
+  string       case_name;
+  int          revision;
   int          seed;
   real         core_period_ns;
   real         trk_period_ns;
@@ -183,6 +186,19 @@
   logic [127:0] stim   [STIM_DEPTH];
   logic [127:0] expected [EXPECT_DEPTH];
 
+  // A run plays the cases of +test in order, separated by commas. Each case
+  // starts with both resets and is checked before the next one starts.
+  function automatic void split_names(input string names);
+    int start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (i > start)
+          case_names.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Clocks
   // --------------------------------------------------------------------------
@@ -194,13 +210,20 @@
     trk_period_ns = 10.0;
     seed = 1;
     test_name = "workload";
-    case_folder = "tests/cases";
+    case_folder = "build/eco/src/tests/cases";
+    revision = 0;
     cycle_limit = 3000000;
     void'($value$plusargs("period_ns=%f", core_period_ns));
     void'($value$plusargs("trk_period_ns=%f", trk_period_ns));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_folder));
+    void'($value$plusargs("revision=%d", revision));
+
+    // revision 1's own expectations, where they differ from the base's
+    if (revision != 0)
+      case_folder = {case_folder, "/eco"};
+    split_names(test_name);
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     sync_variation = $test$plusargs("sync_variation");
     probes_expected = $test$plusargs("probes");
@@ -271,6 +294,39 @@
   int           reply_epoch  [RECEIVED_DEPTH];
 
   // --------------------------------------------------------------------------
+  // Gate of each frame and DISPLACED replies, from the detection stream
+  // --------------------------------------------------------------------------
+
+  // A GATE write takes effect at the next entry to DETECT, which the bench
+  // does not see. The entry falls after the frame end of the frame before,
+  // after the last word of the frame's load, and before the frame's first
+  // packet. A frame's gate is therefore the value in force at the later of
+  // the first two, or any value written after both and before its first
+  // packet. The DISPLACED bound is judged at the least of them, which allows
+  // the most leaves at the limit.
+  localparam logic [15:0] GATE_RESET        = 16'h0C00;
+  localparam logic [7:0]  ADDRESS_GATE      = 8'h01;
+  localparam logic [7:0]  ADDRESS_STATUS    = 8'h02;
+  localparam logic [7:0]  ADDRESS_DISPLACED = 8'h06;
+  localparam int          DISPLACED_MAX     = 255;
+  localparam longint      BEFORE_FRAMES     = -1;
+
+  typedef struct {
+    logic [7:0] address;
+    longint     frame;
+  } read_t;
+
+  logic [15:0] gate_written;
+  logic [15:0] gate_lowest;
+  bit          gate_open;
+  bit          frame_open;
+  int          loads_ahead;
+  logic [15:0] frame_gate [longint];
+  read_t       reads_sent [$];
+  int          displaced_high [longint];
+  int          displaced_reads [longint];
+
+  // --------------------------------------------------------------------------
   // Claim latency of isolated detections: state
   // --------------------------------------------------------------------------
 
@@ -316,6 +372,7 @@
       end
       if (det_data[63:62] == 2'b00)
         detection_accepted(det_data);
+      stream_packet(det_data);
       if (det_data[63:62] == 2'b11) begin
         if (frame_ends < FRAME_DEPTH)
           frame_end_cycle[frame_ends] = core_cycle;
@@ -339,6 +396,70 @@
     end
   end
 
+  function automatic longint frame_key(input int epoch_number, input int frame);
+    return longint'(epoch_number) << 32 | longint'(frame);
+  endfunction
+
+  // Called before frame_ends counts a frame end
+  task automatic stream_packet(input logic [63:0] packet);
+    case (packet[63:62])
+      2'b01:
+        if (packet[39:32] == ADDRESS_GATE) begin
+          gate_written = packet[15:0];
+          if (gate_open && (loads_ahead == 0 || packet[15:0] < gate_lowest))
+            gate_lowest = packet[15:0];
+        end
+      2'b10:
+        if (!test_mode)
+          reads_sent.push_back('{packet[39:32],
+                                 frame_open ? frame_key(epoch, frame_ends)
+                                 : frame_ends > 0 ? frame_key(epoch, frame_ends - 1)
+                                 : BEFORE_FRAMES});
+      default: begin
+        if (!frame_open) begin
+          frame_gate[frame_key(epoch, frame_ends)] = gate_lowest;
+          frame_open = 1'b1;
+          gate_open = 1'b0;
+          if (loads_ahead > 0)
+            loads_ahead--;
+        end
+        if (packet[63:62] == 2'b11) begin
+          frame_open = 1'b0;
+          gate_open = 1'b1;
+          gate_lowest = gate_written;
+        end
+      end
+    endcase
+  endtask
+
+  // A DISPLACED reply counts for the frame that its read followed. A read
+  // between a frame end and the next frame's first packet may already see
+  // the next frame's count of 0.
+  task automatic reply_received(input logic [47:0] record);
+    read_t sent;
+    if (reads_sent.size() == 0) begin
+      fail($sformatf("%s with no read outstanding", record_text(record)));
+      return;
+    end
+    sent = reads_sent.pop_front();
+    if (sent.address != record[39:32]) begin
+      fail($sformatf("%s where the read in stream order was of address %02h",
+                     record_text(record), sent.address));
+      return;
+    end
+    if (record[39:32] != ADDRESS_DISPLACED)
+      return;
+    if (sent.frame == BEFORE_FRAMES) begin
+      if (record[31:0] != 0)
+        fail($sformatf("%s before the first frame after a core reset", record_text(record)));
+      return;
+    end
+    if (!displaced_high.exists(sent.frame) || displaced_high[sent.frame] < int'(record[31:0]))
+      displaced_high[sent.frame] = int'(record[31:0]);
+    displaced_reads[sent.frame] = displaced_reads.exists(sent.frame)
+                                  ? displaced_reads[sent.frame] + 1 : 1;
+  endtask
+
   // --------------------------------------------------------------------------
   // Load stream driver
   // --------------------------------------------------------------------------
@@ -354,8 +475,11 @@
   always @(posedge clk_trk) begin
     automatic bit holding = trk_valid && !trk_ready;
 
-    if (trk_valid && trk_ready && !trk_flush)
+    if (trk_valid && trk_ready && !trk_flush) begin
       progress_cycle = core_cycle;
+      if (trk_data[95])
+        loads_ahead++;
+    end
 
     if (trk_flush) begin
       trk_flush = 1'b0;
@@ -419,6 +543,7 @@
           end
           reply_count++;
           replies_seen++;
+          reply_received(out_data);
         end else begin
           if (out_data[47:45] == RECORD_UNASSOCIATED)
             record_left(int'(out_data[44:30]), core_cycle);
@@ -930,11 +1055,17 @@
       detection_counter = 0;
       forget_accesses();
       watched.delete();
+      gate_written = GATE_RESET;
+      gate_lowest = GATE_RESET;
+      gate_open = 1'b1;
+      frame_open = 1'b0;
+      reads_sent.delete();
     end
     if (which[1]) begin
       rst_trk_n = 1'b0;
       trk_assert_time = $realtime;
     end
+    loads_ahead = 0;
     trk_queue.delete();
     trk_flush = 1'b1;
     trk_hold = 1'b1;
@@ -1064,10 +1195,6 @@
 
   int releases_value [longint];
 
-  function automatic longint frame_key(input int epoch_number, input int frame);
-    return longint'(epoch_number) << 32 | longint'(frame);
-  endfunction
-
   task automatic check_replies();
     int expected_index;
     int received_index;
@@ -1125,6 +1252,22 @@
         $display("NOTE STATUS phases seen %b (READOUT DRAIN DETECT LOAD CLEAR)", phases[4:0]);
     end
 
+    // DISPLACED replies between two STATUS replies of one phase
+    begin
+      int bracketed [5];
+      for (int i = 1; i + 1 < reply_count && i + 1 < RECEIVED_DEPTH; i++)
+        if (reply_record[i][39:32] == ADDRESS_DISPLACED
+            && reply_record[i - 1][39:32] == ADDRESS_STATUS
+            && reply_record[i + 1][39:32] == ADDRESS_STATUS
+            && reply_record[i - 1][2:0] == reply_record[i + 1][2:0]
+            && reply_record[i - 1][2:0] < 3'd5
+            && reply_epoch[i - 1] == reply_epoch[i + 1])
+          bracketed[reply_record[i - 1][2:0]]++;
+      if (bracketed.sum() != 0)
+        $display("NOTE DISPLACED read between STATUS replies: CLEAR %0d LOAD %0d DETECT %0d DRAIN %0d READOUT %0d",
+                 bracketed[0], bracketed[1], bracketed[2], bracketed[3], bracketed[4]);
+    end
+
     // replies beyond the expected ones
     foreach (position[epoch_key]) begin
       int expected_count = 0;
@@ -1145,6 +1288,7 @@
   logic [7:0]  kept_track [DETECTIONS_MAX][3];
   logic [15:0] kept_d2    [DETECTIONS_MAX][3];
   int          leaves     [DETECTIONS_MAX];
+  bit          unassociated [DETECTIONS_MAX];
   bit          holder_valid [256];
   int          holder_detection [256];
   logic [15:0] holder_d2 [256];
@@ -1184,6 +1328,7 @@
     for (int d = 0; d < DETECTIONS_MAX; d++) begin
       kept_count[d] = 0;
       leaves[d] = 0;
+      unassociated[d] = 1'b0;
     end
     for (int t = 0; t < 256; t++)
       holder_valid[t] = 1'b0;
@@ -1263,8 +1408,10 @@
           if (number >= detections)
             fail($sformatf("%s: %s beyond the %0d detections", label, record_text(record),
                            detections));
-          else
+          else begin
             leaves[number]++;
+            unassociated[number] = 1'b1;
+          end
         end
         RECORD_OVERFLOW: begin
           if (seen_association)
@@ -1292,6 +1439,8 @@
     if (!frame_done_seen)
       fail($sformatf("%s: no frame-done record", label));
 
+    check_displaced(label, key, detections);
+
     if (exact) begin
       foreach (pool[record])
         if (pool[record] != 0)
@@ -1310,6 +1459,36 @@
     end
   endtask
 
+  // DISPLACED never exceeds the unassociated detections that kept a second
+  // or third candidate beyond half the frame's gate. Exact frames meet it
+  // as well, so it is judged on every frame that was read.
+  task automatic check_displaced(input string label, input longint key, input int detections);
+    int   beyond = 0;
+    int   bound;
+    logic [16:0] gate;
+    if (!displaced_high.exists(key))
+      return;
+    if (!frame_gate.exists(key)) begin
+      fail($sformatf("%s: DISPLACED read, but the frame's gate is unknown", label));
+      return;
+    end
+    gate = {1'b0, frame_gate[key]};
+    for (int d = 0; d < detections && d < DETECTIONS_MAX; d++) begin
+      automatic bit far = 1'b0;
+      for (int k = 1; k < kept_count[d]; k++)
+        if ({kept_d2[d][k], 1'b0} > gate)
+          far = 1'b1;
+      if (unassociated[d] && far)
+        beyond++;
+    end
+    bound = beyond < DISPLACED_MAX ? beyond : DISPLACED_MAX;
+    if (displaced_high[key] > bound)
+      fail($sformatf("%s: DISPLACED read as %0d, more than the %0d unassociated detections with a next candidate beyond half the gate %04h",
+                     label, displaced_high[key], bound, gate[15:0]));
+    $display("NOTE %s: DISPLACED at most %0d in %0d reads, bound %0d", label,
+             displaced_high[key], displaced_reads[key], bound);
+  endtask
+
   // Every candidate that a detection tried before the one it holds, and the
   // first candidate of one that left unassociated, ends with a holder that
   // ranks before it. Releases of holding entries cannot break this.
@@ -1366,11 +1545,22 @@
       fail("more records than the bench can keep");
   endtask
 
-  task automatic finish_run();
+  bit case_checked;
+
+  task automatic check_case();
+    if (case_checked)
+      return;
+    case_checked = 1'b1;
     check_replies();
     check_frames();
     if (probe_count[PROBE_GEOMETRY] != 0 && detection_reads.size() != 0)
       fail($sformatf("%0d accepted detections never read the grid", detection_reads.size()));
+    $display("NOTE case %s: %0d records and %0d replies, %0d errors so far", case_name,
+             received_count, reply_count, error_count);
+  endtask
+
+  task automatic finish_run();
+    check_case();
     if (sync_variation)
       $display("NOTE %0d synchronizers varied, %0d changes taken one clock late", sync_models,
                sync_delays);
@@ -1428,10 +1618,13 @@
     core_assert_time = -1.0;
     trk_assert_time = -1.0;
     progress_cycle = 0;
-    for (int i = 0; i < EXPECT_DEPTH; i++)
-      expected[i] = {ENTRY_END, 124'd0};
-    for (int i = 0; i < STIM_DEPTH; i++)
-      stim[i] = {OP_END, 120'd0};
+    gate_written = GATE_RESET;
+    gate_lowest = GATE_RESET;
+    gate_open = 1'b1;
+    frame_open = 1'b0;
+    loads_ahead = 0;
+    case_name = "";
+    case_checked = 1'b0;
 
     #1;
     $display("NOTE test %s seed %0d clk_core %0.3f ns clk_trk %0.3f ns phase %0.3f ns",
@@ -1443,23 +1636,64 @@
     if (sync_variation)
       $display("NOTE synchronizer variation on, seed %0d: a change less than %0.1f ns before an edge may be taken one clock late",
                seed, SYNC_FRESH_NS);
-    $readmemh({case_folder, "/", test_name, ".stim.hex"}, stim);
-    $readmemh({case_folder, "/", test_name, ".expect.hex"}, expected);
-    if (stim[0][127:120] == OP_END || expected[0][127:124] == ENTRY_END) begin
-      fail($sformatf("no case files read for test %s", test_name));
+    if (case_names.size() == 0) begin
+      fail("no case named by +test");
       finish_run();
     end
 
-    @(posedge clk_core);
-    started = 1'b1;
-    run_steps();
-
-    // drain what is still in flight
-    while (det_queue.size() != 0 || det_valid || trk_queue.size() != 0 || trk_valid)
-      @(negedge clk_core);
-    repeat (600)
-      @(negedge clk_core);
+    foreach (case_names[index]) begin
+      start_case(case_names[index]);
+      if (index == 0) begin
+        @(posedge clk_core);
+        started = 1'b1;
+      end
+      run_steps();
+
+      // drain what is still in flight
+      while (det_queue.size() != 0 || det_valid || trk_queue.size() != 0 || trk_valid)
+        @(negedge clk_core);
+      repeat (600)
+        @(negedge clk_core);
+      check_case();
+    end
     finish_run();
   end
 
+  // Files and bench state of one case. The block keeps its state until the
+  // case's first step resets it, and a record that arrives before then
+  // belongs to no expected frame.
+  task automatic start_case(input string name);
+    case_name = name;
+    case_checked = 1'b0;
+    for (int i = 0; i < EXPECT_DEPTH; i++)
+      expected[i] = {ENTRY_END, 124'd0};
+    for (int i = 0; i < STIM_DEPTH; i++)
+      stim[i] = {OP_END, 120'd0};
+    $readmemh({case_folder, "/", name, ".stim.hex"}, stim);
+    $readmemh({case_folder, "/", name, ".expect.hex"}, expected);
+    if (stim[0][127:120] == OP_END || expected[0][127:124] == ENTRY_END) begin
+      fail($sformatf("no case files read for test %s in %s", name, case_folder));
+      finish_run();
+    end
+    $display("NOTE case %s from %s at clock %0d", name, case_folder, core_cycle);
+    epoch = 0;
+    received_count = 0;
+    reply_count = 0;
+    releases_value.delete();
+    frame_gate.delete();
+    displaced_high.delete();
+    displaced_reads.delete();
+    reads_sent.delete();
+    out_mode = 0;
+    out_ready_256 = 256;
+    det_gap_256 = 0;
+    trk_gap_256 = 0;
+    marking = 1'b0;
+    watch_next = 1'b0;
+    watched.delete();
+    latency_count = 0;
+    latency_max = 0;
+    latency_min = 1 << 30;
+  endtask
+
 endmodule
