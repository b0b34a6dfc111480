// Vectoring CORDIC, sixteen stages of one iteration each, shared by the
// estimator and the burst measurements. A job enters from the estimator first,
// then from the holding register, then straight from the servo. The first stage
// folds the left half-plane onto the right and runs iteration 0 in one add per
// word, and every job leaves sixteen edges later with its tag.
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

  localparam int W = CORDIC_W;
  localparam int ZW = CORDIC_Z_W;
  localparam int N = CORDIC_STAGES;

  // atan(2^-i) in 2^20 units to a turn
  localparam logic [ZW-1:0] ANGLE [N] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // Holding register
  logic                 hold_valid;
  logic [1:0]           hold_index;
  logic [W-1:0]         hold_x;
  logic [W-1:0]         hold_y;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      hold_valid <= 1'b0;
    end else if (est_job_valid) begin
      hold_valid <= hold_valid || burst_job_valid;
    end else begin
      hold_valid <= hold_valid && burst_job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_job_valid && (hold_valid != est_job_valid)) begin
      hold_index <= burst_job_index;
      hold_x <= burst_job_x;
      hold_y <= burst_job_y;
    end
  end

  // Entry select
  logic                 entry_valid;
  logic [2:0]           entry_tag;
  logic signed [W-1:0]  entry_x;
  logic signed [W-1:0]  entry_y;

  always_comb begin
    if (est_job_valid) begin
      entry_tag = {2'b00, est_job_window};
      entry_x = est_job_x;
      entry_y = est_job_y;
    end else if (hold_valid) begin
      entry_tag = {1'b1, hold_index};
      entry_x = hold_x;
      entry_y = hold_y;
    end else begin
      entry_tag = {1'b1, burst_job_index};
      entry_x = burst_job_x;
      entry_y = burst_job_y;
    end
  end

  assign entry_valid = est_job_valid || hold_valid || burst_job_valid;

  // Stage registers, index 0 is stage 1
  logic [N-1:0]              stage_valid;
  logic [2:0]                stage_tag [N];
  logic signed [W-1:0]       stage_x [N];
  logic signed [W-1:0]       stage_y [N-1];
  logic [ZW-1:0]             stage_z [N];

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[N-2:0], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= entry_tag;
    for (int k = 1; k < N; k++) begin
      stage_tag[k] <= stage_tag[k-1];
    end
  end

  // Stage 1, fold and iteration 0
  // The fold and the first rotation reduce to x = |x| + |y| and y = (+/-y) (+/-x),
  // so each word takes a single add with inverted operands and carry-ins
  // instead of a negation followed by an add.
  logic  x_negative;
  logic  y_negative;
  logic  rotate_down;
  logic  x_subtract;

  assign x_negative = entry_x[W-1];
  assign y_negative = entry_y[W-1];
  assign rotate_down = x_negative ? (y_negative || entry_y == '0) : !y_negative;
  assign x_subtract = rotate_down ^ x_negative;

  always_ff @(posedge clk) begin
    stage_x[0] <= (entry_x ^ {W{x_negative}}) + (entry_y ^ {W{y_negative}}) + W'(x_negative) + W'(y_negative);
    stage_y[0] <= (entry_y ^ {W{x_negative}}) + (entry_x ^ {W{x_subtract}}) + W'(x_negative) + W'(x_subtract);
    stage_z[0] <= (x_negative ? ZW'(1 << (ZW-1)) : '0) + (rotate_down ? ANGLE[0] : -ANGLE[0]);
  end

  // Iterations 1 to 15
  for (genvar k = 1; k < N; k++) begin : g_stage
    logic signed [W-1:0] y_shifted;
    logic                y_nonnegative;

    assign y_shifted = stage_y[k-1] >>> k;
    assign y_nonnegative = !stage_y[k-1][W-1];

    always_ff @(posedge clk) begin
      if (y_nonnegative) begin
        stage_x[k] <= stage_x[k-1] + y_shifted;
        stage_z[k] <= stage_z[k-1] + ANGLE[k];
      end else begin
        stage_x[k] <= stage_x[k-1] - y_shifted;
        stage_z[k] <= stage_z[k-1] - ANGLE[k];
      end
    end

    if (k < N - 1) begin : g_y
      logic signed [W-1:0] x_shifted;

      assign x_shifted = stage_x[k-1] >>> k;

      always_ff @(posedge clk) begin
        if (y_nonnegative) begin
          stage_y[k] <= stage_y[k-1] - x_shifted;
        end else begin
          stage_y[k] <= stage_y[k-1] + x_shifted;
        end
      end
    end
  end

  // Results
  assign cordic_result_valid = stage_valid[N-1];
  assign cordic_result_tag = stage_tag[N-1];
  assign cordic_result_angle = stage_z[N-1][ZW-1:ZW-ANGLE_W];
  assign cordic_result_mag = stage_x[N-1][ANGLE_W:1];
  assign cordic_busy = hold_valid || (|stage_valid);

endmodule
