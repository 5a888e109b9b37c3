// ============================================================================
// tgs_csr.sv: configuration and status registers
// ============================================================================

module tgs_csr
  import tgs_pkg::*;
#(
  parameter int GATE_LANES = 12
) (
  input  logic                clk,
  input  logic                rst_n,

  // Register access in stream order
  input  logic                csr_write,
  input  logic [7:0]          csr_addr,
  input  logic [DIST_W-1:0]   csr_wdata,
  input  logic                read_request,
  input  logic [7:0]          read_addr,

  // Status reply to the output
  output logic                reply_valid,
  output logic [RECORD_W-1:0] reply_record,

  // Frame events and counters
  input  logic                detect_start,
  input  logic                frame_done,
  input  logic                overflow_inc,
  input  logic                release_inc,
  input  logic [2:0]          phase,
  input  logic [4:0]          queue_used,
  output logic [DIST_W-1:0]   gate_active,
  output logic [15:0]         frame_number
);

  logic [DIST_W-1:0] gate_pending;
  logic [7:0]        overflow_count;
  logic [15:0]       release_count;
  logic [31:0]       read_data;

  // ==========================================================================
  // Gate
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_pending <= GATE_RESET;
    end else if (csr_write && csr_addr == REG_GATE) begin
      gate_pending <= csr_wdata;
    end
  end

  // Detections and retries of a frame all see the gate taken at its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_active <= GATE_RESET;
    end else if (detect_start) begin
      gate_active <= gate_pending;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (frame_done) begin
      frame_number <= frame_number + 1'b1;
    end
  end

  // A write clears OVERFLOW, and an increment in the same clock still counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (csr_write && csr_addr == REG_OVERFLOW) begin
      overflow_count <= 8'(overflow_inc);
    end else if (overflow_inc && overflow_count != '1) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (detect_start) begin
      release_count <= '0;
    end else if (release_inc && release_count != '1) begin
      release_count <= release_count + 1'b1;
    end
  end

  // ==========================================================================
  // Read data and reply
  // ==========================================================================

  always_comb begin
    read_data = '0;
    case (read_addr)
      REG_LANES:    read_data[4:0]   = 5'(GATE_LANES);
      REG_GATE:     read_data[15:0]  = gate_pending;
      REG_STATUS:   read_data[8:0]   = {queue_used, 1'b0, phase};
      REG_FRAME:    read_data[15:0]  = frame_number;
      REG_OVERFLOW: read_data[7:0]   = overflow_count;
      REG_RELEASES: read_data[15:0]  = release_count;
      default:      read_data        = '0;
    endcase
  end

  assign reply_valid  = read_request;
  assign reply_record = {RECORD_REPLY, 5'b0, read_addr, read_data};

endmodule
