// Two-lane polyphase interpolator. From the loop state of one edge it selects,
// for each lane, TAPS samples around the lane's base sample and the
// coefficients of its phase, registers the products at the next edge and
// their rounded, saturated sum at the edge after. Lane 1 sits one sample and
// one step after lane 0 and is valid only when that position falls inside the
// current pair. The detector port registers follow the third stage.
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

  localparam int LANES = 2;
  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SUM_W = PRODUCT_W + $clog2(TAPS) + 1;
  localparam int FIRST = 4 - TAPS / 2 + 1;

  // Lane positions
  logic [POS_W-1:0]  lane_position [LANES];
  logic [POS_W:0]    one_step;
  logic              two;

  assign lane_position[0] = pos;
  assign lane_position[1] = pos + POS_W'(1 << FRAC_W) + freq;
  assign one_step = {pos[POS_W-1], pos} + {freq[FREQ_W-1], freq};
  assign two = $signed(one_step) < $signed((POS_W+1)'(1 << FRAC_W));

  // Stage 1, sample and coefficient select
  logic [LANES-1:0]                     select_valid;
  logic [TAPS-1:0][SAMPLE_W-1:0]        select_sample [LANES];
  logic [TAPS-1:0][7:0]                 select_coef [LANES];

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      select_valid <= '0;
    end else begin
      select_valid[0] <= tracking;
      select_valid[1] <= tracking && two;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [1:0] base;
    logic [3:0] phase;

    assign base = lane_position[lane][POS_W-1:POS_W-2];
    assign phase = lane_position[lane][FRAC_W-1:FRAC_W-4];

    // A base of -2 clamps to -1.
    always_ff @(posedge clk) begin
      for (int k = 0; k < TAPS; k++) begin
        case (base)
          2'b00: select_sample[lane][k] <= window_samples[FIRST + k];
          2'b01: select_sample[lane][k] <= window_samples[FIRST + 1 + k];
          default: select_sample[lane][k] <= window_samples[FIRST - 1 + k];
        endcase
      end
      select_coef[lane] <= coef[phase];
    end
  end

  // Stage 2, products
  logic [LANES-1:0]                     product_valid;
  logic signed [PRODUCT_W-1:0]          product [LANES][TAPS];

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      product_valid <= '0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TAPS; k++) begin
        product[lane][k] <= $signed(select_coef[lane][k]) * $signed(select_sample[lane][k]);
      end
    end
  end

  // Stage 3, sum, round half away from zero, saturate
  logic [TIMED_W-1:0] timed_sample [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic signed [SUM_W-1:0] sum;
    logic [TIMED_W-1:0]      sum_up;
    logic [TIMED_W-1:0]      sum_down;
    logic signed [SUM_W-1:0] above_limit;
    logic signed [SUM_W-1:0] below_limit;
    logic                    negative;
    logic                    high;
    logic                    low;

    always_comb begin
      sum = '0;
      for (int k = 0; k < TAPS; k++) begin
        sum = sum + SUM_W'(product[lane][k]);
      end
    end

    // A negative sum is biased by 7, not 8, so that its ties also round away
    // from zero. The saturation tests come from sums with constants
    // (y > 511 when s >= 8184, y < -512 when s < -8199), so every decision
    // forms beside the rounded value and the sign picks one.
    assign sum_up = TIMED_W'((sum + SUM_W'(8)) >>> 4);
    assign sum_down = TIMED_W'((sum + SUM_W'(7)) >>> 4);
    assign above_limit = sum - SUM_W'(8184);
    assign below_limit = sum + SUM_W'(8199);
    assign negative = sum[SUM_W-1];
    assign high = !above_limit[SUM_W-1];
    assign low = below_limit[SUM_W-1];

    always_ff @(posedge clk) begin
      if (high) begin
        timed_sample[lane] <= TIMED_W'(511);
      end else if (low) begin
        timed_sample[lane] <= TIMED_W'(-512);
      end else if (negative) begin
        timed_sample[lane] <= sum_down;
      end else begin
        timed_sample[lane] <= sum_up;
      end
    end
  end

  assign timed_sample0 = timed_sample[0];
  assign timed_sample1 = timed_sample[1];

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      timed_valid0 <= 1'b0;
      timed_valid1 <= 1'b0;
    end else begin
      timed_valid0 <= product_valid[0];
      timed_valid1 <= product_valid[1];
    end
  end

  // Detector port registers
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      det_valid0 <= 1'b0;
      det_valid1 <= 1'b0;
      det_sample0 <= '0;
      det_sample1 <= '0;
    end else begin
      det_valid0 <= timed_valid0;
      det_valid1 <= timed_valid1;
      if (timed_valid0) begin
        det_sample0 <= timed_sample0;
      end
      if (timed_valid1) begin
        det_sample1 <= timed_sample1;
      end
    end
  end

  assign interp_busy = (|select_valid) || (|product_valid) || timed_valid0 || timed_valid1 || det_valid0 || det_valid1;

endmodule
