diff -ruN a/rtl/tgs.sv b/rtl/tgs.sv
--- a/rtl/tgs.sv	2026-12-23 03:54:43.672773033 +0000
+++ b/rtl/tgs.sv	2026-12-23 04:18:40.266959554 +0000
@@ -141,6 +141,8 @@
   logic                                claim_clear_done;
   logic                                readout_done;
   logic                                release_inc;
+  logic                                displaced_inc;
+  logic [7:0]                          displaced_count;
   logic [4:0]                          queue_used;
   logic                                claim_record_valid;
   logic [RECORD_W-1:0]                 claim_record_data;
@@ -208,6 +210,8 @@
     .frame_done   (frame_done),
     .overflow_inc (overflow_inc),
     .release_inc  (release_inc),
+    .displaced_inc(displaced_inc),
+    .displaced_count(displaced_count),
     .phase        (phase),
     .queue_used   (queue_used),
     .gate_active  (gate_active),
@@ -431,6 +435,7 @@
     .clear_done        (claim_clear_done),
     .readout_done      (readout_done),
     .release_inc       (release_inc),
+    .displaced_inc     (displaced_inc),
     .queue_used        (queue_used),
     .claim_rec_valid   (claim_record_valid),
     .claim_rec_data    (claim_record_data),
@@ -461,6 +466,7 @@
     .reply_valid        (reply_valid),
     .reply_data         (reply_record),
     .reply_grant        (reply_grant),
+    .displaced_count    (displaced_count),
     .overflow_valid     (overflow_valid),
     .overflow_data      (overflow_data),
     .overflow_grant     (overflow_grant),
diff -ruN a/rtl/tgs_claim.sv b/rtl/tgs_claim.sv
--- a/rtl/tgs_claim.sv	2026-12-23 03:54:43.673139609 +0000
+++ b/rtl/tgs_claim.sv	2026-12-23 04:23:45.819762247 +0000
@@ -37,6 +37,7 @@
   input  logic                         side_grant,
 
   output logic                         release_inc,
+  output logic                         displaced_inc,
   output logic [4:0]                   queue_used
 );
 
@@ -120,6 +121,10 @@
   logic [TRACK_W-1:0]                  retry_track;
   logic [DIST_W-1:0]                   retry_d2;
   logic                                retry_two_left;
+  logic [ENTRIES-1:0]                  entry_was_holding;
+  logic [ENTRIES-1:0]                  entry_displaced;
+  logic [ENTRIES-1:0]                  leave_waits;
+  logic [DIST_W-2:0]                   half_gate;
   logic                                any_free;
   logic                                any_holding;
   logic                                any_waiting;
@@ -140,6 +145,7 @@
   logic [DIST_W-1:0]                   issued_d2;
   logic                                issued_has_entry;
   logic [ENTRY_W-1:0]                  issued_entry;
+  logic                                issued_leaves;
 
   // Cycle 14: table read
   logic                                reading_valid;
@@ -148,6 +154,7 @@
   logic [DIST_W-1:0]                   reading_d2;
   logic                                reading_has_entry;
   logic [ENTRY_W-1:0]                  reading_entry;
+  logic                                reading_leaves;
 
   // Cycle 15: read data captured
   logic [31:0]                         table_read_data;
@@ -158,6 +165,7 @@
   logic [DIST_W-1:0]                   captured_d2;
   logic                                captured_has_entry;
   logic [ENTRY_W-1:0]                  captured_entry;
+  logic                                captured_leaves;
 
   // Cycle 15: matches against the claims ahead, for the compare
   logic                                forward_written1_next;
@@ -476,16 +484,42 @@
   end
 
   // ==========================================================================
-  // Table read (cycle 14) and capture (cycle 15)
+  // Retry limit (cycle 13)
   // ==========================================================================
 
+  // The gate register lies far from the claim unit, so half of it is copied
+  // here. It changes only at the entry to DETECT, many clocks before the
+  // first retry of the frame. 2 x d2 > gate is exactly d2 > gate / 2 rounded
+  // down.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      reading_valid  <= 1'b0;
-      captured_valid <= 1'b0;
+      half_gate <= GATE_RESET[DIST_W-1:1];
     end else begin
-      reading_valid  <= issued_valid;
-      captured_valid <= reading_valid;
+      half_gate <= gate_active[DIST_W-1:1];
+    end
+  end
+
+  // The flag of the issued entry is still set in the clock after its retry
+  // issues, and only a displaced entry's retry can find it set. Beyond half
+  // the gate the retry becomes a leave. The leave bit implies a valid claim
+  // in every later stage.
+  assign issued_leaves = issued_valid && entry_displaced[issued_entry] && (issued_d2 > {1'b0, half_gate});
+
+  // ==========================================================================
+  // Table read (cycle 14) and capture (cycle 15)
+  // ==========================================================================
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reading_valid   <= 1'b0;
+      captured_valid  <= 1'b0;
+      reading_leaves  <= 1'b0;
+      captured_leaves <= 1'b0;
+    end else begin
+      reading_valid   <= issued_valid;
+      captured_valid  <= reading_valid;
+      reading_leaves  <= issued_leaves;
+      captured_leaves <= reading_leaves;
     end
   end
 
@@ -523,7 +557,7 @@
       forward_written1 <= 1'b0;
       forward_written2 <= 1'b0;
     end else begin
-      forward_written1 <= forward_written1_next;
+      forward_written1 <= forward_written1_next || reading_leaves;
       forward_written2 <= forward_written2_next;
     end
   end
@@ -533,8 +567,8 @@
   // for three clocks, so a stale match is always masked by the holding state.
   always_ff @(posedge clk) begin
     decision_same_track  <= (captured_track == reading_track);
-    wins_over_decision   <= {reading_d2, reading_number} < {captured_d2, captured_number};
-    wins_over_written1   <= {reading_d2, reading_number} < {decision_d2, decision_number};
+    wins_over_decision   <= ({reading_d2, reading_number} < {captured_d2, captured_number}) && !reading_leaves;
+    wins_over_written1   <= ({reading_d2, reading_number} < {decision_d2, decision_number}) && !reading_leaves;
     wins_over_written2   <= {reading_d2, reading_number} < {written1_d2, written1_number};
     decision_entry_match <= captured_entry_match;
     written1_entry_match <= decision_entry_match;
@@ -646,9 +680,6 @@
   // Retry queue update
   // ==========================================================================
 
-  // gate_active is not used yet. It is brought in so that a distance limit
-  // on retries can be added at holder_retries without a port change.
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       entry_state <= '0;
@@ -704,6 +735,25 @@
     end
   end
 
+  // Only a displacement turns a holding entry into a waiting one, and a leave
+  // that keeps an entry waits again for its last candidate. The flag is held
+  // while the entry waits and for one clock after its retry issues.
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      leave_waits[i] = captured_leaves && captured_has_entry && (captured_entry == ENTRY_W'(i));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      entry_was_holding <= '0;
+      entry_displaced   <= '0;
+    end else begin
+      entry_was_holding <= entry_holding;
+      entry_displaced   <= (entry_waiting & (entry_displaced | entry_was_holding)) | leave_waits;
+    end
+  end
+
   always_comb begin
     entries_used = '0;
     for (int i = 0; i < ENTRIES; i++) begin
@@ -713,11 +763,13 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      release_inc <= 1'b0;
-      queue_used  <= '0;
-    end else begin
-      release_inc <= |release_select;
-      queue_used  <= entries_used;
+      release_inc   <= 1'b0;
+      displaced_inc <= 1'b0;
+      queue_used    <= '0;
+    end else begin
+      release_inc   <= |release_select;
+      displaced_inc <= captured_leaves && !captured_has_entry;
+      queue_used    <= entries_used;
     end
   end
 
diff -ruN a/rtl/tgs_csr.sv b/rtl/tgs_csr.sv
--- a/rtl/tgs_csr.sv	2026-12-23 03:54:43.673292275 +0000
+++ b/rtl/tgs_csr.sv	2026-12-23 04:18:36.796621624 +0000
@@ -26,6 +26,8 @@
   input  logic                frame_done,
   input  logic                overflow_inc,
   input  logic                release_inc,
+  input  logic                displaced_inc,
+  output logic [7:0]          displaced_count,
   input  logic [2:0]          phase,
   input  logic [4:0]          queue_used,
   output logic [DIST_W-1:0]   gate_active,
@@ -91,6 +93,16 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      displaced_count <= '0;
+    end else if (detect_start) begin
+      displaced_count <= '0;
+    end else if (displaced_inc && displaced_count != '1) begin
+      displaced_count <= displaced_count + 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Read data and reply
   // ==========================================================================
diff -ruN a/rtl/tgs_out.sv b/rtl/tgs_out.sv
--- a/rtl/tgs_out.sv	2026-12-23 03:54:43.673657048 +0000
+++ b/rtl/tgs_out.sv	2026-12-23 04:18:40.266551139 +0000
@@ -27,6 +27,7 @@
   output logic                  claim_side_grant,
   input  logic                  reply_valid,
   input  logic [RECORD_W-1:0]   reply_data,
+  input  logic [7:0]            displaced_count,
   output logic                  reply_grant,
   input  logic                  overflow_valid,
   input  logic [RECORD_W-1:0]   overflow_data,
@@ -48,7 +49,10 @@
 
   logic                           room;
   logic                           side_write;
+  logic [RECORD_W-1:0]            side_data_choice;
   logic [RECORD_W-1:0]            side_data;
+  (* keep *) logic [7:0]          side_low_base;
+  (* keep *) logic [7:0]          side_low;
   logic                           first_write;
   logic [RECORD_W-1:0]            first_data;
   logic                           second_write;
@@ -69,23 +73,31 @@
     reply_grant      = 1'b0;
     overflow_grant   = 1'b0;
     done_grant       = 1'b0;
-    side_data        = claim_side_data;
+    side_data_choice = claim_side_data;
     if (room) begin
       if (claim_side_valid) begin
         claim_side_grant = 1'b1;
       end else if (reply_valid) begin
         reply_grant = 1'b1;
-        side_data   = reply_data;
+        side_data_choice = reply_data;
       end else if (overflow_valid) begin
         overflow_grant = 1'b1;
-        side_data      = overflow_data;
+        side_data_choice = overflow_data;
       end else if (done_valid) begin
         done_grant = 1'b1;
-        side_data  = done_data;
+        side_data_choice = done_data;
       end
     end
   end
 
+  // A reply to DISPLACED takes the count into the low byte. The low byte of
+  // the chosen record is kept whole, so that the revision changes one net
+  // for each of those bits.
+  assign side_low_base = side_data_choice[7:0];
+  assign side_low      = side_low_base
+                         | ((reply_grant && reply_data[39:32] == REG_DISPLACED) ? displaced_count : '0);
+  assign side_data     = {side_data_choice[RECORD_W-1:8], side_low};
+
   assign side_write = claim_side_grant || reply_grant || overflow_grant || done_grant;
 
   // ==========================================================================
diff -ruN a/rtl/tgs_pkg.sv b/rtl/tgs_pkg.sv
--- a/rtl/tgs_pkg.sv	2026-12-23 03:54:43.673706380 +0000
+++ b/rtl/tgs_pkg.sv	2026-12-23 04:18:31.838727199 +0000
@@ -89,6 +89,7 @@
   localparam logic [7:0] REG_FRAME    = 8'h03;
   localparam logic [7:0] REG_OVERFLOW = 8'h04;
   localparam logic [7:0] REG_RELEASES = 8'h05;
+  localparam logic [7:0] REG_DISPLACED = 8'h06;
 
   localparam logic [15:0] GATE_RESET = 16'h0C00;
 
