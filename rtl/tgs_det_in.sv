// ============================================================================
// tgs_det_in.sv: detection stream input and packet decode
// ============================================================================

module tgs_det_in
  import tgs_pkg::*;
#(
  parameter int GATE_LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Detection stream
  input  logic                 det_valid,
  output logic                 det_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DET_W-1:0]     det_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Frame control
  input  logic [2:0]           phase,
  input  logic                 entering_clear,
  input  logic                 detect_start,
  output logic                 frame_end,
  output logic                 pipe_empty,
  output logic [DETNUM_W-1:0]  detection_count,

  // Detections to the candidate fetch
  input  logic                 detect_credit,
  output logic                 issue_valid,
  output logic [RANGE_W-1:0]   issue_range,
  output logic [DOPPLER_W-1:0] issue_doppler,
  output logic [AZIMUTH_W-1:0] issue_azimuth,
  output logic [DETNUM_W-1:0]  issue_number,
  input  logic                 rank_valid,

  // Register access
  output logic                 csr_write,
  output logic [7:0]           csr_addr,
  output logic [DIST_W-1:0]    csr_wdata,
  output logic                 read_request,
  output logic [7:0]           read_addr,
  input  logic                 read_grant
);

  // Packet kind, register address and bits 30:0 are all that packets use
  localparam int KEPT_W = 41;

  localparam int IN_FLIGHT_W = 6;

  logic              entry_valid [2];
  logic [KEPT_W-1:0] entry_data  [2];
  logic              write_pointer;
  logic              read_pointer;

  logic              accept;
  logic              pop;
  logic              head_valid;
  logic [KEPT_W-1:0] head;
  logic [1:0]        head_kind;
  logic              head_detection;
  logic              head_frame_end;
  logic              head_write;
  logic              head_read;
  logic              spacing_ok;
  logic              issue;
  logic              entries_full_next;
  logic              next_head_valid;
  logic [1:0]        next_head_kind;
  logic              next_head_waits;
  logic              in_detect;

  logic [DETNUM_W-1:0]    detection_number;
  logic [IN_FLIGHT_W-1:0] in_flight;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries behind a registered ready, so the stream keeps one word a clock
  assign accept = det_valid && det_ready;

  always_ff @(posedge clk) begin
    if (accept && !write_pointer) begin
      entry_data[0] <= {det_data[DET_W-1:DET_W-2], det_data[39:32], det_data[30:0]};
    end
    if (accept && write_pointer) begin
      entry_data[1] <= {det_data[DET_W-1:DET_W-2], det_data[39:32], det_data[30:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
    end else begin
      if (accept && !write_pointer) begin
        entry_valid[0] <= 1'b1;
      end else if (pop && !read_pointer) begin
        entry_valid[0] <= 1'b0;
      end
      if (accept && write_pointer) begin
        entry_valid[1] <= 1'b1;
      end else if (pop && read_pointer) begin
        entry_valid[1] <= 1'b0;
      end
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // Both entries will hold a packet after this clock
  assign entries_full_next = (entry_valid[0] && entry_valid[1] && !pop)
                          || (accept && (entry_valid[0] || entry_valid[1]) && !pop);

  // Head packet after this clock
  always_comb begin
    if (pop) begin
      next_head_valid = entry_valid[!read_pointer] || (accept && write_pointer != read_pointer);
      next_head_kind  = entry_valid[!read_pointer] ? entry_data[!read_pointer][KEPT_W-1:KEPT_W-2]
                                                   : det_data[DET_W-1:DET_W-2];
    end else if (head_valid) begin
      next_head_valid = 1'b1;
      next_head_kind  = head_kind;
    end else begin
      next_head_valid = accept;
      next_head_kind  = det_data[DET_W-1:DET_W-2];
    end
  end

  // The phase register leaves DETECT one clock after a frame end pops, the
  // clock in which frame_end is high. That clock is already outside DETECT,
  // so the packet behind a frame end waits for the next frame's DETECT.
  assign in_detect = phase == PHASE_DETECT && !frame_end;

  // Nothing is taken behind a detection or frame end that waits for DETECT
  assign next_head_waits = next_head_valid
                        && (next_head_kind == PACKET_DETECTION || next_head_kind == PACKET_FRAME_END)
                        && !in_detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_ready <= 1'b0;
    end else begin
      det_ready <= !entering_clear && !entries_full_next && !next_head_waits;
    end
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  assign head_valid     = entry_valid[read_pointer];
  assign head           = entry_data[read_pointer];
  assign head_kind      = head[KEPT_W-1:KEPT_W-2];
  assign head_detection = head_valid && head_kind == PACKET_DETECTION;
  assign head_frame_end = head_valid && head_kind == PACKET_FRAME_END;
  assign head_write     = head_valid && head_kind == PACKET_WRITE;
  assign head_read      = head_valid && head_kind == PACKET_READ;

  // With six lanes each lane takes two candidates, one a clock
  assign spacing_ok = (GATE_LANES >= CANDIDATES) || !issue_valid;

  assign issue = head_detection && in_detect && detect_credit && spacing_ok;

  // A read waits one clock after a write, so its reply sees the new value
  assign read_request = head_read && !csr_write;
  assign read_addr    = head[38:31];

  assign pop = issue
            || (head_frame_end && in_detect)
            || head_write
            || (read_request && read_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      frame_end   <= 1'b0;
      csr_write   <= 1'b0;
    end else begin
      issue_valid <= issue;
      frame_end   <= head_frame_end && in_detect;
      csr_write   <= head_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_range   <= head[RANGE_LSB +: RANGE_W];
      issue_doppler <= head[DOPPLER_LSB +: DOPPLER_W];
      issue_azimuth <= head[AZIMUTH_LSB +: AZIMUTH_W];
      issue_number  <= detect_start ? '0 : detection_number;
    end
    if (head_write) begin
      csr_addr  <= head[38:31];
      csr_wdata <= head[DIST_W-1:0];
    end
  end

  // ==========================================================================
  // Detection number and detections in the lanes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detection_number <= '0;
    end else if (detect_start) begin
      detection_number <= DETNUM_W'(issue);
    end else if (issue) begin
      detection_number <= detection_number + 1'b1;
    end
  end

  assign detection_count = detection_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (issue && !rank_valid) begin
      in_flight <= in_flight + 1'b1;
    end else if (rank_valid && !issue) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  assign pipe_empty = in_flight == '0;

endmodule
