// Slicer, Mueller-Muller detector, PI filter and loop state
module tru_timing_loop
  import tru_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_reset,

  // Timed samples from the interpolator
  input  logic [TIMED_W-1:0]                 timed_sample0,
  input  logic [TIMED_W-1:0]                 timed_sample1,
  input  logic                               timed_valid0,
  input  logic                               timed_valid1,

  // Control
  input  logic                               load,
  input  logic [POS_W-1:0]                   load_pos,
  input  logic [FREQ_W-1:0]                  load_freq,
  input  logic                               hold,
  input  logic                               abort,

  // Configuration
  input  logic [3:0]                         kp,
  input  logic [3:0]                         ki,
  input  logic [8:0]                         threshold,
  input  logic [FREQ_W-1:0]                  freq_min,
  input  logic [FREQ_W-1:0]                  freq_max,

  // Loop state
  output logic [POS_W-1:0]                   pos,
  output logic [FREQ_W-1:0]                  freq,
  output logic                               tracking,

  // Slicer stage, to the correlators and servo
  output logic [TIMED_W-1:0]                 slice_sample0,
  output logic [TIMED_W-1:0]                 slice_sample1,
  output logic                               slice_bit0,
  output logic                               slice_bit1,
  output logic                               slice_valid0,
  output logic                               slice_valid1,

  output logic                               freq_clamp
);

endmodule
