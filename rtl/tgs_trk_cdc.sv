// ============================================================================
// tgs_trk_cdc.sv: prediction load input and asynchronous FIFO
// ============================================================================

module tgs_trk_cdc
  import tgs_pkg::*;
#(
  parameter int WORD_W = LAST_BIT + 1
) (
  input  logic              scan_en,

  // Load side
  input  logic              clk_trk,
  input  logic              rst_trk_n,
  input  logic              trk_valid,
  output logic              trk_ready,
  input  logic [WORD_W-1:0] trk_word,

  // Core side
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              core_hold,
  output logic              load_valid,
  output logic [WORD_W-1:0] load_data,
  input  logic              load_pop,
  output logic              load_flush
);

  localparam int DEPTH     = 8;
  localparam int POINTER_W = 4;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] value;
    value[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Load side state
  logic                         flush_request;
  logic                         acknowledge_seen;
  logic                         input_valid;
  logic [WORD_W-1:0]            input_data;
  logic [POINTER_W-1:0]         write_binary;
  logic [POINTER_W-1:0]         write_gray;
  logic [POINTER_W-1:0]         read_gray_seen;
  logic [POINTER_W-1:0]         read_binary_seen;
  logic [DEPTH-1:0][WORD_W-1:0] storage;

  logic                         accept;
  logic                         full;
  logic                         write_enable;
  logic [POINTER_W-1:0]         write_binary_next;
  logic [POINTER_W-1:0]         write_used_next;
  logic                         input_valid_next;
  logic                         ready_next;

  // Core side state
  logic                         request_seen;
  logic                         request_seen_previous;
  logic                         acknowledge;
  logic [POINTER_W-1:0]         read_binary;
  logic [POINTER_W-1:0]         read_gray;
  logic [POINTER_W-1:0]         write_gray_seen;
  logic                         output_valid;
  logic [WORD_W-1:0]            output_data;

  logic                         stop;
  logic                         empty;
  logic                         fill;
  logic [POINTER_W-1:0]         read_binary_next;

  // ==========================================================================
  // Load side, clk_trk
  // ==========================================================================

  // Synchronizers from the core
  tgs_sync u_acknowledge_sync (
    .clk      (clk_trk),
    .rst_n    (rst_trk_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  for (genvar i = 0; i < POINTER_W; i++) begin : g_read_pointer_sync
    tgs_sync u_sync (
      .clk      (clk_trk),
      .rst_n    (rst_trk_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  // Write pointer and room
  assign read_binary_seen = to_binary(read_gray_seen);
  assign full             = write_binary - read_binary_seen == POINTER_W'(DEPTH);
  assign accept           = trk_valid && trk_ready;
  assign write_enable     = input_valid && !full;

  always_comb begin
    if (acknowledge_seen) begin
      write_binary_next = '0;
    end else begin
      write_binary_next = write_binary + POINTER_W'(write_enable);
    end
  end

  assign write_used_next = write_binary_next - read_binary_seen;

  // Input register
  always_comb begin
    if (acknowledge_seen) begin
      input_valid_next = 1'b0;
    end else if (accept) begin
      input_valid_next = 1'b1;
    end else if (write_enable) begin
      input_valid_next = 1'b0;
    end else begin
      input_valid_next = input_valid;
    end
  end

  // A word may be taken next clock if the input register will be empty, or
  // will drain because the FIFO will have room. The synchronized read pointer
  // only lags, so the room is never overstated.
  assign ready_next = !flush_request
                   && !acknowledge_seen
                   && (!input_valid_next || write_used_next != POINTER_W'(DEPTH));

  always_ff @(posedge clk_trk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      input_valid <= 1'b0;
      trk_ready   <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      trk_ready   <= ready_next;
    end
  end

  always_ff @(posedge clk_trk) begin
    if (accept) begin
      input_data <= trk_word;
    end
  end

  // The write pointer has no reset. It clears only once the core has stopped
  // reading and acknowledged, so it never reaches the core ahead of the flush.
  always_ff @(posedge clk_trk) begin
    write_binary <= write_binary_next;
    write_gray   <= to_gray(write_binary_next);
  end

  // FIFO words, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    logic              entry_clk;
    logic [WORD_W-1:0] held;

    tgs_clock_gate u_clock_gate (
      .clk       (clk_trk),
      .enable    (write_enable && write_binary[POINTER_W-2:0] == (POINTER_W-1)'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= input_data;
    end

    assign storage[entry] = held;
  end

  // Flush request, dropped once the write pointer is back at 0
  always_ff @(posedge clk_trk or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      flush_request <= 1'b1;
    end else if (acknowledge_seen && write_binary == '0) begin
      flush_request <= 1'b0;
    end
  end

  // ==========================================================================
  // Core side, clk_core
  // ==========================================================================

  // Synchronizers from the load side. The request resets to 1, so that the
  // core keeps its acknowledge until it has seen the true request level.
  tgs_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (flush_request),
    .data_out (request_seen)
  );

  for (genvar i = 0; i < POINTER_W; i++) begin : g_write_pointer_sync
    tgs_sync u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  // Read pointer and output register
  assign stop  = acknowledge || request_seen;
  assign empty = read_gray == write_gray_seen;
  assign fill  = !stop && !empty && (!output_valid || load_pop);

  always_comb begin
    if (stop) begin
      read_binary_next = '0;
    end else begin
      read_binary_next = read_binary + POINTER_W'(fill);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      output_valid <= 1'b0;
    end else if (stop) begin
      output_valid <= 1'b0;
    end else if (fill) begin
      output_valid <= 1'b1;
    end else if (load_pop) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill) begin
      output_data <= storage[read_binary[POINTER_W-2:0]];
    end
  end

  // Acknowledge, held through CLEAR, dropped once the FIFO is seen empty at 0
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b1;
    end else if (request_seen || core_hold) begin
      acknowledge <= 1'b1;
    end else if (write_gray_seen == '0) begin
      acknowledge <= 1'b0;
    end
  end

  // Flush pulse to frame control
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen_previous <= 1'b1;
    end else begin
      request_seen_previous <= request_seen;
    end
  end

  assign load_flush = request_seen && !request_seen_previous;
  assign load_valid = output_valid;
  assign load_data  = output_data;

endmodule
