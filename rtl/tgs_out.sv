// ============================================================================
// tgs_out.sv: output record FIFO and side request arbitration
// ============================================================================

module tgs_out
  import tgs_pkg::*;
#(
  parameter int RESERVED_W = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Output stream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [RECORD_W-1:0]   out_data,

  // Claim compare-stage records, room held by reservation
  input  logic                  claim_record_valid,
  input  logic [RECORD_W-1:0]   claim_record_data,
  input  logic [RESERVED_W-1:0] claim_reserved,

  // Side requests, in priority order
  input  logic                  claim_side_valid,
  input  logic [RECORD_W-1:0]   claim_side_data,
  output logic                  claim_side_grant,
  input  logic                  reply_valid,
  input  logic [RECORD_W-1:0]   reply_data,
  output logic                  reply_grant,
  input  logic                  overflow_valid,
  input  logic [RECORD_W-1:0]   overflow_data,
  output logic                  overflow_grant,
  input  logic                  done_valid,
  input  logic [RECORD_W-1:0]   done_data,
  output logic                  done_grant,

  output logic [4:0]            out_free
);

  localparam int DEPTH     = 16;
  localparam int POINTER_W = 4;

  logic [DEPTH-1:0][RECORD_W-1:0] entries;
  logic [POINTER_W-1:0]           write_pointer;
  logic [POINTER_W-1:0]           read_pointer;
  logic [4:0]                     used;

  logic                           room;
  logic                           side_write;
  logic [RECORD_W-1:0]            side_data;
  logic                           first_write;
  logic [RECORD_W-1:0]            first_data;
  logic                           second_write;
  logic                           pop;
  logic [1:0]                     write_count;
  logic [4:0]                     used_next;

  // ==========================================================================
  // Side request grant
  // ==========================================================================

  // Two entries beyond the reservations: one for this record, and one so that
  // a claim issued in the same clock under the same rule still finds room.
  assign room = 6'(out_free) >= 6'(claim_reserved) + 6'd2;

  always_comb begin
    claim_side_grant = 1'b0;
    reply_grant      = 1'b0;
    overflow_grant   = 1'b0;
    done_grant       = 1'b0;
    side_data        = claim_side_data;
    if (room) begin
      if (claim_side_valid) begin
        claim_side_grant = 1'b1;
      end else if (reply_valid) begin
        reply_grant = 1'b1;
        side_data   = reply_data;
      end else if (overflow_valid) begin
        overflow_grant = 1'b1;
        side_data      = overflow_data;
      end else if (done_valid) begin
        done_grant = 1'b1;
        side_data  = done_data;
      end
    end
  end

  assign side_write = claim_side_grant || reply_grant || overflow_grant || done_grant;

  // ==========================================================================
  // Record FIFO
  // ==========================================================================

  // A claim record and a side record can arrive in one clock
  assign first_write  = claim_record_valid || side_write;
  assign first_data   = claim_record_valid ? claim_record_data : side_data;
  assign second_write = claim_record_valid && side_write;
  assign write_count  = 2'(first_write) + 2'(second_write);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic                take_first;
    logic                take_second;
    logic [RECORD_W-1:0] held;

    assign take_first  = first_write && write_pointer == POINTER_W'(entry);
    assign take_second = second_write && write_pointer + 1'b1 == POINTER_W'(entry);

    tgs_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take_first || take_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= take_first ? first_data : side_data;
    end

    assign entries[entry] = held;
  end

  assign pop       = used != '0 && (!out_valid || out_ready);
  assign used_next = used + 5'(write_count) - 5'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      out_free      <= 5'(DEPTH);
    end else begin
      write_pointer <= write_pointer + POINTER_W'(write_count);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      used          <= used_next;
      out_free      <= 5'(DEPTH) - used_next;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (pop) begin
      out_data <= entries[read_pointer];
    end
  end

endmodule
