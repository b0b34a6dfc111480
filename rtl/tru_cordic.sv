// Pipelined vectoring CORDIC shared by the estimator and the bursts
module tru_cordic
  import tru_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_reset,

  // Estimator jobs, fixed priority
  input  logic                               est_job_valid,
  input  logic                               est_job_window,
  input  logic [CORDIC_W-1:0]                est_job_x,
  input  logic [CORDIC_W-1:0]                est_job_y,

  // Burst jobs
  input  logic                               burst_job_valid,
  input  logic [1:0]                         burst_job_index,
  input  logic [CORDIC_W-1:0]                burst_job_x,
  input  logic [CORDIC_W-1:0]                burst_job_y,

  // Results
  output logic                               cordic_result_valid,
  output logic [2:0]                         cordic_result_tag,
  output logic [ANGLE_W-1:0]                 cordic_result_angle,
  output logic [ANGLE_W-1:0]                 cordic_result_mag,
  output logic                               cordic_busy
);

endmodule
