// ============================================================================
// tgs_frame.sv: frame phase control and frame-done record
// ============================================================================

module tgs_frame
  import tgs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Events
  input  logic                load_done,
  input  logic                load_flush,
  input  logic                bin_idle,
  input  logic                frame_end,
  input  logic                pipe_empty,
  input  logic                claim_idle,
  input  logic                claim_clear_done,
  input  logic                tags_clear_done,
  input  logic                readout_done,

  // Phase and phase starts
  output logic [2:0]          phase,
  output logic                entering_clear,
  output logic                detect_start,
  output logic                claim_clear_start,
  output logic                tags_clear_start,
  output logic                readout_start,

  // Frame-done record
  input  logic [DETNUM_W-1:0] detection_count,
  input  logic [15:0]         frame_number,
  output logic                done_valid,
  output logic [RECORD_W-1:0] done_data,
  input  logic                done_grant,
  output logic                frame_done
);

  logic [2:0] phase_next;
  logic       clear_pending;
  logic       claim_cleared;
  logic       tags_cleared;
  logic       readout_finished;
  logic       drained;
  logic       start_clear;
  logic       start_readout;

  // ==========================================================================
  // Phase register
  // ==========================================================================

  // CLEAR starts its sequencers only once binning has no write in flight,
  // because a load flushed in LOAD may still be writing a tag word.
  assign start_clear   = phase == PHASE_CLEAR && clear_pending && bin_idle;
  assign start_readout = phase == PHASE_DRAIN && drained && pipe_empty && claim_idle;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_CLEAR: begin
        if (!clear_pending && claim_cleared && tags_cleared) begin
          phase_next = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (load_flush) begin
          phase_next = PHASE_CLEAR;
        end else if (load_done) begin
          phase_next = PHASE_DETECT;
        end
      end
      PHASE_DETECT: begin
        if (frame_end) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (start_readout) begin
          phase_next = PHASE_READOUT;
        end
      end
      PHASE_READOUT: begin
        if (done_grant) begin
          phase_next = PHASE_LOAD;
        end
      end
      default: begin
        phase_next = PHASE_CLEAR;
      end
    endcase
  end

  assign entering_clear = phase_next == PHASE_CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
    end else begin
      phase <= phase_next;
    end
  end

  // ==========================================================================
  // Start pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_start      <= 1'b0;
      claim_clear_start <= 1'b0;
      tags_clear_start  <= 1'b0;
      readout_start     <= 1'b0;
    end else begin
      detect_start      <= phase == PHASE_LOAD && phase_next == PHASE_DETECT;
      claim_clear_start <= start_clear;
      tags_clear_start  <= start_clear || start_readout;
      readout_start     <= start_readout;
    end
  end

  // ==========================================================================
  // Completion flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
    end else if (phase == PHASE_LOAD && load_flush) begin
      clear_pending <= 1'b1;
    end else if (start_clear) begin
      clear_pending <= 1'b0;
    end
  end

  // Done pulses count only after their sequence has been started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_cleared    <= 1'b0;
      tags_cleared     <= 1'b0;
      readout_finished <= 1'b0;
    end else if (start_clear || start_readout) begin
      claim_cleared    <= 1'b0;
      tags_cleared     <= 1'b0;
      readout_finished <= 1'b0;
    end else begin
      if (claim_clear_done && !claim_clear_start) begin
        claim_cleared <= 1'b1;
      end
      if (tags_clear_done && !tags_clear_start) begin
        tags_cleared <= 1'b1;
      end
      if (readout_done && !readout_start) begin
        readout_finished <= 1'b1;
      end
    end
  end

  // DRAIN ends only when both idle flags have held for two clocks, so a
  // detection passing from the ranking into the claim unit is never missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= phase == PHASE_DRAIN && pipe_empty && claim_idle && !start_readout;
    end
  end

  // ==========================================================================
  // Frame-done record
  // ==========================================================================

  assign done_valid = phase == PHASE_READOUT && readout_finished && tags_cleared;
  assign done_data  = {RECORD_FRAME_DONE, detection_count, 14'b0, frame_number};
  assign frame_done = done_grant;

endmodule
