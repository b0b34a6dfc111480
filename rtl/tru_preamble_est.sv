// Preamble phase and frequency estimator
module tru_preamble_est
  import tru_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_reset,

  input  logic                               acquire,
  input  logic [1:0][SAMPLE_W-1:0]           adc_pair,

  // Configuration
  input  logic [7:0]                         skip,
  input  logic [FREQ_W-1:0]                  freq_min,
  input  logic [FREQ_W-1:0]                  freq_max,

  // CORDIC jobs and results
  output logic                               est_job_valid,
  output logic                               est_job_window,
  output logic [CORDIC_W-1:0]                est_job_x,
  output logic [CORDIC_W-1:0]                est_job_y,
  input  logic                               cordic_result_valid,
  input  logic [2:0]                         cordic_result_tag,
  input  logic [ANGLE_W-1:0]                 cordic_result_angle,

  // Loop load
  output logic                               load,
  output logic [POS_W-1:0]                   load_pos,
  output logic [FREQ_W-1:0]                  load_freq,
  output logic                               load_clamp,

  // Status
  output logic [ANGLE_W-1:0]                 est_phi1,
  output logic [ANGLE_W-1:0]                 est_phi2,
  output logic                               estimator_busy,
  output logic                               acquire_phase
);

endmodule
