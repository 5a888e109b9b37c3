// ============================================================================
// tgs_pkg.sv: shared widths, field positions and record codes
// ============================================================================

package tgs_pkg;

  // --------------------------------------------------------------------------
  // Field widths
  // --------------------------------------------------------------------------

  localparam int RANGE_W    = 11;
  localparam int DOPPLER_W  = 10;
  localparam int AZIMUTH_W  = 10;
  localparam int FACTOR_W   = 9;
  localparam int GEOM_W     = 85;
  localparam int TRACK_W    = 8;
  localparam int STATE_W    = 2;
  localparam int TAG_W      = 10;
  localparam int DIST_W     = 16;
  localparam int DETNUM_W   = 15;
  localparam int CELL_W     = 5;
  localparam int ADDR_W     = 8;
  localparam int SLOTS      = 3;
  localparam int BANKS      = 4;
  localparam int CANDIDATES = 12;
  localparam int KEPT       = 3;

  // --------------------------------------------------------------------------
  // Stream widths
  // --------------------------------------------------------------------------

  localparam int DET_W    = 64;
  localparam int TRK_W    = 112;
  localparam int RECORD_W = 48;

  // --------------------------------------------------------------------------
  // Positions in det_data and trk_data
  // --------------------------------------------------------------------------

  localparam int RANGE_LSB   = 0;
  localparam int DOPPLER_LSB = 11;
  localparam int AZIMUTH_LSB = 21;
  localparam int R00_LSB     = 31;
  localparam int R01_LSB     = 40;
  localparam int R02_LSB     = 49;
  localparam int R11_LSB     = 58;
  localparam int R12_LSB     = 67;
  localparam int R22_LSB     = 76;
  localparam int TRACK_LSB   = 85;
  localparam int STATE_LSB   = 93;
  localparam int LAST_BIT    = 95;

  // --------------------------------------------------------------------------
  // Packet kinds, det_data[63:62]
  // --------------------------------------------------------------------------

  localparam logic [1:0] PACKET_DETECTION = 2'b00;
  localparam logic [1:0] PACKET_WRITE     = 2'b01;
  localparam logic [1:0] PACKET_READ      = 2'b10;
  localparam logic [1:0] PACKET_FRAME_END = 2'b11;

  // --------------------------------------------------------------------------
  // Record kinds, out_data[47:45]
  // --------------------------------------------------------------------------

  localparam logic [2:0] RECORD_ASSOCIATION  = 3'd0;
  localparam logic [2:0] RECORD_UNASSOCIATED = 3'd1;
  localparam logic [2:0] RECORD_REPLY        = 3'd2;
  localparam logic [2:0] RECORD_OVERFLOW     = 3'd3;
  localparam logic [2:0] RECORD_FRAME_DONE   = 3'd4;

  // --------------------------------------------------------------------------
  // Frame phases
  // --------------------------------------------------------------------------

  localparam logic [2:0] PHASE_CLEAR   = 3'd0;
  localparam logic [2:0] PHASE_LOAD    = 3'd1;
  localparam logic [2:0] PHASE_DETECT  = 3'd2;
  localparam logic [2:0] PHASE_DRAIN   = 3'd3;
  localparam logic [2:0] PHASE_READOUT = 3'd4;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_LANES    = 8'h00;
  localparam logic [7:0] REG_GATE     = 8'h01;
  localparam logic [7:0] REG_STATUS   = 8'h02;
  localparam logic [7:0] REG_FRAME    = 8'h03;
  localparam logic [7:0] REG_OVERFLOW = 8'h04;
  localparam logic [7:0] REG_RELEASES = 8'h05;

  localparam logic [15:0] GATE_RESET = 16'h0C00;

endpackage
