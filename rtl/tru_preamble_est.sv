// Preamble estimator. After the skip it correlates two windows of 32 pairs
// against the fs/4 bin and sends each window's I and Q to the CORDIC. When
// window 2's angle returns, one edge forms the unwrapped phase difference and
// the distance to the next bit, and the next edge the loaded frequency and
// position, so that the loop loads at the edge after.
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

  localparam int ACC_W = 13;
  localparam int D_W = 17;
  localparam int U_W = 19;
  localparam int BIT_W = 22;
  localparam int EXTRAPOLATION = 266;

  typedef enum logic [2:0] {
    IDLE,
    SKIP,
    WINDOW1,
    WINDOW2,
    WAIT,
    FINAL,
    DONE
  } state_t;

  state_t state;
  logic [7:0] skip_left;
  logic [4:0] pair_index;

  // Sequence
  always_ff @(posedge clk) begin
    if (clk_reset || !acquire) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= (skip == '0) ? WINDOW1 : SKIP;
        SKIP: state <= (skip_left == 8'd1) ? WINDOW1 : SKIP;
        WINDOW1: state <= (pair_index == '1) ? WINDOW2 : WINDOW1;
        WINDOW2: state <= (pair_index == '1) ? WAIT : WINDOW2;
        WAIT: state <= (cordic_result_valid && cordic_result_tag == 3'd1) ? FINAL : WAIT;
        FINAL: state <= DONE;
        default: state <= state;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      skip_left <= skip;
    end else begin
      skip_left <= skip_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW1 || state == WINDOW2) begin
      pair_index <= pair_index + 5'd1;
    end else begin
      pair_index <= '0;
    end
  end

  // Window accumulation
  // A holds the pair captured at the previous edge, so each pair is
  // accumulated one edge after capture. The first pair of a window overwrites
  // the sums.
  logic                     accumulating;
  logic signed [ACC_W-1:0]  sample0;
  logic signed [ACC_W-1:0]  sample1;
  logic signed [ACC_W-1:0]  sum_i;
  logic signed [ACC_W-1:0]  sum_q;
  logic signed [ACC_W-1:0]  base_i;
  logic signed [ACC_W-1:0]  base_q;

  assign accumulating = (state == WINDOW1) || (state == WINDOW2);
  assign sample0 = ACC_W'($signed(adc_pair[0]));
  assign sample1 = ACC_W'($signed(adc_pair[1]));
  assign base_i = (pair_index == '0) ? '0 : sum_i;
  assign base_q = (pair_index == '0) ? '0 : sum_q;

  always_ff @(posedge clk) begin
    if (accumulating) begin
      if (pair_index[0]) begin
        sum_i <= base_i - sample0;
        sum_q <= base_q + sample1;
      end else begin
        sum_i <= base_i + sample0;
        sum_q <= base_q - sample1;
      end
    end
  end

  // CORDIC jobs
  always_ff @(posedge clk) begin
    if (clk_reset || !acquire) begin
      est_job_valid <= 1'b0;
    end else begin
      est_job_valid <= accumulating && (pair_index == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulating) begin
      est_job_window <= (state == WINDOW2);
    end
  end

  assign est_job_x = {{(CORDIC_W-ACC_W-3){sum_i[ACC_W-1]}}, sum_i, 3'b000};
  assign est_job_y = {{(CORDIC_W-ACC_W-3){sum_q[ACC_W-1]}}, sum_q, 3'b000};

  // Window angles
  logic                      result_window1;
  logic                      result_window2;
  logic [ANGLE_W-1:0]        phi1;
  logic [ANGLE_W-1:0]        phi2;

  assign result_window1 = cordic_result_valid && (cordic_result_tag == 3'd0) && (state != IDLE) && (state != DONE);
  assign result_window2 = cordic_result_valid && (cordic_result_tag == 3'd1) && (state == WAIT);

  always_ff @(posedge clk) begin
    if (result_window1) begin
      phi1 <= cordic_result_angle;
    end
  end

  // Edge 18: phase difference and distance to the next bit
  // We register r = -beta rather than beta, with the negation folded into the
  // constant, and u = -4 d and d >>> 4 rather than d, so that edge 19 starts
  // from its operands.
  // With w = wrap16(phi2 - phi1 - C), d = w + C and
  // r = -(phi2[13:0] << 8) - 266 w - (2^21 + 266 C) modulo 2^22.
  localparam logic signed [D_W-1:0] CENTRE = UNWRAP_CENTRE;
  localparam logic [BIT_W-1:0] BIT_OFFSET = BIT_W'(-((1 << 21) + EXTRAPOLATION * UNWRAP_CENTRE));
  localparam logic signed [U_W-1:0] U_OFFSET = U_W'(-4 * UNWRAP_CENTRE);

  logic signed [ANGLE_W-1:0]  wrapped;
  logic signed [D_W-5:0]      coarse;
  logic signed [U_W-1:0]      step;
  logic [BIT_W-1:0]           to_next_bit;

  assign wrapped = cordic_result_angle - phi1 - ANGLE_W'(CENTRE);

  always_ff @(posedge clk) begin
    if (result_window2) begin
      coarse <= (D_W-4)'((D_W'(wrapped) + CENTRE) >>> 4);
      step <= U_OFFSET - (U_W'(wrapped) <<< 2);
      to_next_bit <= BIT_OFFSET - {cordic_result_angle[13:0], 8'b0} - BIT_W'(BIT_W'(wrapped) * EXTRAPOLATION);
      phi2 <= cordic_result_angle;
    end
  end

  // Edge 19: loaded frequency and position
  // Both shifted terms are added before the shift, where the low bits cannot
  // carry into the result because the other operand is a multiple of the
  // divisor, so each sum is one multiply-add. The bounds are compared in the
  // same way, as three more sums of the square that run beside the estimate
  // instead of after it.
  localparam int WIDE_W = FREQ_W + 12;

  logic signed [2*(D_W-4)-1:0]  square;
  logic signed [WIDE_W-1:0]     estimate_wide;
  logic signed [WIDE_W-1:0]     below_wide;
  logic signed [WIDE_W-1:0]     above_wide;
  logic signed [WIDE_W-11:0]    at_max_high;
  logic signed [FREQ_W-1:0]     estimate;
  logic signed [BIT_W+U_W+12:0] position_wide;
  logic signed [WIDE_W-1:0]     scaled_min;
  logic signed [WIDE_W-1:0]     scaled_max;
  logic                         below_min;
  logic                         above_max;
  logic                         bounds_crossed;
  logic                         at_max;
  logic [FREQ_W-1:0]            freq_next;

  assign square = coarse * coarse;
  assign scaled_min = WIDE_W'($signed(freq_min)) <<< 10;
  assign scaled_max = WIDE_W'($signed(freq_max)) <<< 10;
  assign estimate_wide = WIDE_W'(square) + (WIDE_W'(step) <<< 10);
  assign below_wide = WIDE_W'(square) + (WIDE_W'(step) <<< 10) - scaled_min;
  assign above_wide = WIDE_W'(square) + (WIDE_W'(step) <<< 10) - scaled_max - WIDE_W'(1024);
  assign at_max_high = (WIDE_W-10)'((WIDE_W'(square) + (WIDE_W'(step) <<< 10) - scaled_max) >>> 10);
  assign estimate = FREQ_W'(estimate_wide >>> 10);
  assign position_wide = $signed({1'b0, to_next_bit[BIT_W-1:10]}) * step
                         + $signed((BIT_W+U_W+13)'({to_next_bit, 12'b0}));

  // floor(x / 1024) < min when x < 1024 min, > max when x >= 1024 (max + 1)
  assign below_min = below_wide[WIDE_W-1];
  assign above_max = !above_wide[WIDE_W-1];
  assign at_max = at_max_high == '0;
  assign bounds_crossed = $signed(freq_min) > $signed(freq_max);

  always_comb begin
    if (below_min ? bounds_crossed : above_max) begin
      freq_next = freq_max;
    end else if (below_min) begin
      freq_next = freq_min;
    end else begin
      freq_next = estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      load_pos <= '0;
      load_freq <= '0;
      est_phi1 <= '0;
      est_phi2 <= '0;
    end else if (state == FINAL && acquire) begin
      load_pos <= POS_W'(position_wide >>> 12);
      load_freq <= freq_next;
      est_phi1 <= phi1;
      est_phi2 <= phi2;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset || !acquire) begin
      load <= 1'b0;
      load_clamp <= 1'b0;
    end else begin
      load <= (state == FINAL);
      load_clamp <= (state == FINAL) && (above_max || (below_min && !(bounds_crossed && at_max)));
    end
  end

  // Status
  assign acquire_phase = (state == IDLE) || (state == SKIP) || accumulating;
  assign estimator_busy = est_job_valid || load;

endmodule
