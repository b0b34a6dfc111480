// Timing loop: PR4 slicer, Mueller-Muller detector, PI filter and the loop state.
// The slicer stage registers the decisions, the error of the cycle's one or two
// timed samples and both PI terms. The next edge adds them to the position and
// frequency, forming the one-step and two-step sums in parallel so that the
// update stays within one cycle. A load from the estimator sets the state and
// starts tracking, an abort ends it.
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
  input  logic                               tracking_abort,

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

  localparam int TERM_W = 22;
  localparam int WIDE_W = ERROR_W + 15;
  localparam logic signed [TERM_W-1:0] TERM_LIMIT = TERM_W'(1 << 20);

  // Decisions
  logic signed [TIMED_W:0] threshold_high;
  logic signed [TIMED_W:0] threshold_low;
  logic                    up0;
  logic                    down0;
  logic                    up1;
  logic                    down1;

  assign threshold_high = $signed({2'b00, threshold});
  assign threshold_low = -threshold_high;
  assign up0 = (TIMED_W+1)'($signed(timed_sample0)) > threshold_high;
  assign down0 = (TIMED_W+1)'($signed(timed_sample0)) < threshold_low;
  assign up1 = (TIMED_W+1)'($signed(timed_sample1)) > threshold_high;
  assign down1 = (TIMED_W+1)'($signed(timed_sample1)) < threshold_low;

  // Mueller-Muller error
  // The four products are regrouped as y0 (d_prev - d1) + d0 (y1 - y_prev), so
  // the difference of samples forms beside the slicer compare and only two terms
  // remain to be added after it.
  logic [TIMED_W-1:0]         previous_sample;
  logic                       previous_up;
  logic                       previous_down;
  logic signed [2:0]          previous_decision;
  logic signed [2:0]          lane1_decision;
  logic signed [2:0]          decision_step;
  logic signed [TIMED_W:0]    lane1_sample;
  logic signed [TIMED_W:0]    sample_step;
  logic signed [ERROR_W-1:0]  lane0_term;
  logic signed [ERROR_W-1:0]  step_term;
  logic signed [ERROR_W-1:0]  error;

  assign previous_decision = previous_up ? 3'sd1 : (previous_down ? -3'sd1 : 3'sd0);
  assign lane1_decision = !timed_valid1 ? 3'sd0 : (up1 ? 3'sd1 : (down1 ? -3'sd1 : 3'sd0));
  assign decision_step = previous_decision - lane1_decision;
  assign lane1_sample = timed_valid1 ? (TIMED_W+1)'($signed(timed_sample1)) : '0;
  assign sample_step = lane1_sample - (TIMED_W+1)'($signed(previous_sample));

  always_comb begin
    case (decision_step)
      3'sd2: lane0_term = ERROR_W'($signed(timed_sample0)) <<< 1;
      3'sd1: lane0_term = ERROR_W'($signed(timed_sample0));
      -3'sd1: lane0_term = -ERROR_W'($signed(timed_sample0));
      -3'sd2: lane0_term = -(ERROR_W'($signed(timed_sample0)) <<< 1);
      default: lane0_term = '0;
    endcase
  end

  always_comb begin
    if (up0) begin
      step_term = ERROR_W'(sample_step);
    end else if (down0) begin
      step_term = -ERROR_W'(sample_step);
    end else begin
      step_term = '0;
    end
  end

  assign error = lane0_term + step_term;

  // PI terms
  // The saturation test compares the error with the limit shifted down by the
  // gain, so that it runs beside the barrel shift instead of after it.
  function automatic logic signed [TERM_W-1:0] scaled_term(
    input logic signed [ERROR_W-1:0] value,
    input logic [3:0]                gain
  );
    logic signed [TERM_W-1:0] shifted;
    logic signed [WIDE_W-1:0] bound;
    shifted = TERM_W'(value) <<< gain;
    bound = WIDE_W'(1 << 20) >>> gain;
    if (WIDE_W'(value) > bound) begin
      return TERM_LIMIT;
    end
    if (WIDE_W'(value) < -bound) begin
      return -TERM_LIMIT;
    end
    return shifted;
  endfunction

  logic                      load_now;
  logic                      terms_active;
  logic signed [TERM_W-1:0]  prop;
  logic signed [TERM_W-1:0]  integ;

  assign load_now = load && !tracking_abort;

  assign terms_active = timed_valid0 && !hold && !load_now;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      prop <= '0;
      integ <= '0;
    end else if (terms_active) begin
      prop <= scaled_term(error, kp);
      integ <= scaled_term(error, ki);
    end else begin
      prop <= '0;
      integ <= '0;
    end
  end

  // Last valid sample and decision
  always_ff @(posedge clk) begin
    if (clk_reset || load_now) begin
      previous_sample <= '0;
      previous_up <= 1'b0;
      previous_down <= 1'b0;
    end else if (timed_valid1) begin
      previous_sample <= timed_sample1;
      previous_up <= up1;
      previous_down <= down1;
    end else if (timed_valid0) begin
      previous_sample <= timed_sample0;
      previous_up <= up0;
      previous_down <= down0;
    end
  end

  // Slicer stage outputs
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      slice_valid0 <= 1'b0;
      slice_valid1 <= 1'b0;
    end else begin
      slice_valid0 <= timed_valid0;
      slice_valid1 <= timed_valid1;
    end
  end

  always_ff @(posedge clk) begin
    slice_sample0 <= timed_sample0;
    slice_sample1 <= timed_sample1;
    slice_bit0 <= timed_valid0 && (up0 || down0);
    slice_bit1 <= timed_valid1 && (up1 || down1);
  end

  // Position update
  logic signed [POS_W:0]    one_step;
  logic                     two;
  logic signed [POS_W-1:0]  sum_two;
  logic signed [POS_W-1:0]  sum_one;

  assign one_step = $signed({pos[POS_W-1], pos}) + $signed({freq[FREQ_W-1], freq});
  assign two = one_step < $signed((POS_W+1)'(1 << FRAC_W));
  assign sum_two = $signed(pos) + $signed(freq) + $signed(freq) + POS_W'(prop);
  assign sum_one = $signed(pos) + $signed(freq) - $signed(POS_W'(1 << FRAC_W)) + POS_W'(prop);

  // Frequency update
  logic signed [FREQ_W:0]   freq_sum;
  logic signed [FREQ_W:0]   bound_min;
  logic signed [FREQ_W:0]   bound_max;
  logic                     below_min;
  logic                     above_max;
  logic                     bounds_crossed;
  logic                     at_max;
  logic [FREQ_W-1:0]        freq_next;
  logic                     clamped;

  assign freq_sum = $signed({freq[FREQ_W-1], freq}) + (FREQ_W+1)'(integ);
  assign bound_min = $signed({freq_min[FREQ_W-1], freq_min});
  assign bound_max = $signed({freq_max[FREQ_W-1], freq_max});
  assign below_min = freq_sum < bound_min;
  assign above_max = freq_sum > bound_max;
  assign bounds_crossed = bound_min > bound_max;
  assign at_max = freq_sum == bound_max;

  // With the bounds crossed a sum below the minimum becomes the maximum, which
  // is no clamp if the sum already equals it.
  assign clamped = above_max || (below_min && !(bounds_crossed && at_max));

  always_comb begin
    if (below_min ? bounds_crossed : above_max) begin
      freq_next = freq_max;
    end else if (below_min) begin
      freq_next = freq_min;
    end else begin
      freq_next = freq_sum[FREQ_W-1:0];
    end
  end

  // Loop state
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      pos <= '0;
      freq <= '0;
      freq_clamp <= 1'b0;
    end else if (load_now) begin
      pos <= load_pos;
      freq <= load_freq;
      freq_clamp <= 1'b0;
    end else if (tracking) begin
      pos <= two ? sum_two : sum_one;
      freq <= freq_next;
      freq_clamp <= clamped;
    end else begin
      freq_clamp <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset || tracking_abort) begin
      tracking <= 1'b0;
    end else if (load) begin
      tracking <= 1'b1;
    end
  end

endmodule
