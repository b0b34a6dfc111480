// Two-lane polyphase interpolator
module tru_interp
  import tru_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_reset,

  // Loop state
  input  logic [POS_W-1:0]                   pos,
  input  logic [FREQ_W-1:0]                  freq,
  input  logic                               tracking,

  // Samples and coefficient table
  input  logic [9:0][SAMPLE_W-1:0]           window_samples,
  input  logic [15:0][TAPS-1:0][7:0]         coef,

  // Stage 3, to the loop
  output logic [TIMED_W-1:0]                 timed_sample0,
  output logic [TIMED_W-1:0]                 timed_sample1,
  output logic                               timed_valid0,
  output logic                               timed_valid1,

  // Detector port registers
  output logic [TIMED_W-1:0]                 det_sample0,
  output logic [TIMED_W-1:0]                 det_sample1,
  output logic                               det_valid0,
  output logic                               det_valid1,

  output logic                               interp_busy
);

endmodule
