// Shared sizes, register map and fixed constants
package tru_pkg;

  // Interpolator taps per lane
  localparam int TAPS = 8;

  // Fixed-point formats
  localparam int SAMPLE_W = 8;
  localparam int TIMED_W = 10;
  localparam int FRAC_W = 22;
  localparam int POS_W = 24;
  localparam int FREQ_W = 24;
  localparam int ERROR_W = 13;
  localparam int ANGLE_W = 16;
  localparam int CORDIC_W = 18;
  localparam int CORDIC_Z_W = 20;
  localparam int CORDIC_STAGES = 16;
  localparam int BURST_ACC_W = 18;
  localparam int TRACK_W = 20;
  localparam int MARK_W = 24;

  // Unwrap centre for the window-to-window phase difference (about -99 degrees)
  localparam logic signed [16:0] UNWRAP_CENTRE = -17'sd18034;

  // Register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LOOP = 12'h004;
  localparam logic [11:0] ADDR_ACQ = 12'h008;
  localparam logic [11:0] ADDR_FREQ_MIN = 12'h00C;
  localparam logic [11:0] ADDR_FREQ_MAX = 12'h010;
  localparam logic [11:0] ADDR_SYNC_PATTERN = 12'h014;
  localparam logic [11:0] ADDR_SAM_PATTERN = 12'h018;
  localparam logic [11:0] ADDR_MARK_ERRORS = 12'h01C;
  localparam logic [11:0] ADDR_BURST_AB = 12'h020;
  localparam logic [11:0] ADDR_BURST_CD = 12'h024;
  localparam logic [11:0] ADDR_BURST_LENGTH = 12'h028;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_STICKY = 12'h044;
  localparam logic [11:0] ADDR_EST_PHASE = 12'h048;
  localparam logic [11:0] ADDR_EST_FREQ = 12'h04C;
  localparam logic [11:0] ADDR_EST_POS = 12'h050;
  localparam logic [11:0] ADDR_LOOP_FREQ = 12'h054;
  localparam logic [11:0] ADDR_TRACK_ID = 12'h058;
  localparam logic [11:0] ADDR_COEF_BASE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5452_5531;

  // Reset values of the configuration
  localparam logic [3:0] RESET_KP = 4'd8;
  localparam logic [3:0] RESET_KI = 4'd2;
  localparam logic [8:0] RESET_THRESHOLD = 9'd128;
  localparam logic [7:0] RESET_SKIP = 8'd0;
  localparam logic [23:0] RESET_FREQ_MIN = 24'd20972;
  localparam logic [23:0] RESET_FREQ_MAX = 24'd125829;
  localparam logic [23:0] RESET_SYNC_PATTERN = 24'h24A99C;
  localparam logic [23:0] RESET_SAM_PATTERN = 24'h24D4E7;
  localparam logic [1:0] RESET_MARK_ERRORS = 2'd3;
  localparam logic [11:0] RESET_BURST_OFFSET_A = 12'd32;
  localparam logic [11:0] RESET_BURST_OFFSET_B = 12'd96;
  localparam logic [11:0] RESET_BURST_OFFSET_C = 12'd160;
  localparam logic [11:0] RESET_BURST_OFFSET_D = 12'd224;
  localparam logic [7:0] RESET_BURST_LENGTH = 8'd64;

endpackage
