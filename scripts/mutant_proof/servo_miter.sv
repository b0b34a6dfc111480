// A mutant servo beside the block's own servo, on the same inputs, and the proof's assertions
module servo_miter
  import tru_pkg::*;
(
  // Inputs of the block's servo
  input  logic                        clk,
  input  logic                        clk_reset,
  input  logic                        load,
  input  logic                        config_capture,
  input  logic                        servo_served,
  input  logic [TIMED_W-1:0]          slice_sample0,
  input  logic [TIMED_W-1:0]          slice_sample1,
  input  logic                        slice_bit0,
  input  logic                        slice_bit1,
  input  logic                        slice_valid0,
  input  logic                        slice_valid1,
  input  logic                        mark_now,
  input  logic                        mark_lane,
  input  logic [3:0][11:0]            burst_offset,
  input  logic [7:0]                  burst_length,
  input  logic                        cordic_result_valid,
  input  logic [2:0]                  cordic_result_tag,
  input  logic [ANGLE_W-1:0]          cordic_result_angle,
  input  logic [ANGLE_W-1:0]          cordic_result_mag,

  // Its outputs
  input  logic                        burst_job_valid,
  input  logic [1:0]                  burst_job_index,
  input  logic [CORDIC_W-1:0]         burst_job_x,
  input  logic [CORDIC_W-1:0]         burst_job_y,
  input  logic [TRACK_W-1:0]          fmt_track_id,
  input  logic                        fmt_track_valid,
  input  logic [ANGLE_W-1:0]          fmt_burst_mag,
  input  logic [ANGLE_W-1:0]          fmt_burst_phase,
  input  logic [1:0]                  fmt_burst_index,
  input  logic                        fmt_burst_valid,
  input  logic                        hold,
  input  logic                        servo_busy,

  // Its other registers
  input  logic                        marked,
  input  logic [12:0]                 bit_count,
  input  logic [12:0]                 bit_count_plus1,
  input  logic                        parity,
  input  logic [TRACK_W-1:0]          track_shift,
  input  logic                        hold_flag,
  input  logic [3:0][11:0]            gate_offset,
  input  logic [7:0]                  gate_length,
  input  logic [3:0][12:0]            burst_last,
  input  logic [3:0]                  window0,
  input  logic [3:0]                  window1,
  input  logic [3:0]                  ends0,
  input  logic [3:0]                  ends1,
  input  logic                        hold_from0,
  input  logic                        hold_from1,
  input  logic                        even_lane0,
  input  logic                        odd_lane0,
  input  logic                        even_negate,
  input  logic                        odd_negate,
  input  logic [3:0][BURST_ACC_W-1:0] acc_i,
  input  logic [3:0][BURST_ACC_W-1:0] acc_q,
  input  logic [3:0]                  burst_pending,
  input  logic [3:0]                  burst_issue
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAKE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd3;

  logic                      mutant_burst_job_valid;
  logic [1:0]                mutant_burst_job_index;
  logic [CORDIC_W-1:0]       mutant_burst_job_x;
  logic [CORDIC_W-1:0]       mutant_burst_job_y;
  logic [TRACK_W-1:0]        mutant_fmt_track_id;
  logic                      mutant_fmt_track_valid;
  logic [ANGLE_W-1:0]        mutant_fmt_burst_mag;
  logic [ANGLE_W-1:0]        mutant_fmt_burst_phase;
  logic [1:0]                mutant_fmt_burst_index;
  logic                      mutant_fmt_burst_valid;
  logic                      mutant_hold;
  logic                      mutant_servo_busy;

  logic                      outputs_equal;
  logic                      registers_equal;
  logic                      sums_apart;
  logic [1:0]                state;
  logic                      tracking;
  logic                      front_end_empty;
  logic                      no_end;

  tru_servo_mutant u_mutant (
    .clk                (clk),
    .clk_reset          (clk_reset),
    .load               (load),
    .config_capture     (config_capture),
    .servo_served       (servo_served),
    .slice_sample0      (slice_sample0),
    .slice_sample1      (slice_sample1),
    .slice_bit0         (slice_bit0),
    .slice_bit1         (slice_bit1),
    .slice_valid0       (slice_valid0),
    .slice_valid1       (slice_valid1),
    .mark_now           (mark_now),
    .mark_lane          (mark_lane),
    .burst_offset       (burst_offset),
    .burst_length       (burst_length),
    .burst_job_valid    (mutant_burst_job_valid),
    .burst_job_index    (mutant_burst_job_index),
    .burst_job_x        (mutant_burst_job_x),
    .burst_job_y        (mutant_burst_job_y),
    .cordic_result_valid(cordic_result_valid),
    .cordic_result_tag  (cordic_result_tag),
    .cordic_result_angle(cordic_result_angle),
    .cordic_result_mag  (cordic_result_mag),
    .fmt_track_id       (mutant_fmt_track_id),
    .fmt_track_valid    (mutant_fmt_track_valid),
    .fmt_burst_mag      (mutant_fmt_burst_mag),
    .fmt_burst_phase    (mutant_fmt_burst_phase),
    .fmt_burst_index    (mutant_fmt_burst_index),
    .fmt_burst_valid    (mutant_fmt_burst_valid),
    .hold               (mutant_hold),
    .servo_busy         (mutant_servo_busy)
  );

  // Miter
  assign outputs_equal =
    {burst_job_valid, burst_job_index, burst_job_x, burst_job_y, fmt_track_id, fmt_track_valid,
     fmt_burst_mag, fmt_burst_phase, fmt_burst_index, fmt_burst_valid, hold, servo_busy}
    == {mutant_burst_job_valid, mutant_burst_job_index, mutant_burst_job_x, mutant_burst_job_y,
        mutant_fmt_track_id, mutant_fmt_track_valid, mutant_fmt_burst_mag, mutant_fmt_burst_phase,
        mutant_fmt_burst_index, mutant_fmt_burst_valid, mutant_hold, mutant_servo_busy};

  // Every register of the two servos but burst A's I sum
  assign registers_equal =
    {marked, bit_count, bit_count_plus1, parity, track_shift, hold_flag, gate_offset, gate_length,
     burst_last, window0, window1, ends0, ends1, hold_from0, hold_from1, even_lane0, odd_lane0,
     even_negate, odd_negate, acc_i[3:1], acc_q, burst_pending, burst_issue,
     fmt_track_id, fmt_track_valid, fmt_burst_mag, fmt_burst_phase, fmt_burst_index, fmt_burst_valid}
    == {u_mutant.marked, u_mutant.bit_count, u_mutant.bit_count_plus1, u_mutant.parity,
        u_mutant.track_shift, u_mutant.hold_flag, u_mutant.gate_offset, u_mutant.gate_length,
        u_mutant.burst_last, u_mutant.window0, u_mutant.window1, u_mutant.ends0, u_mutant.ends1,
        u_mutant.hold_from0, u_mutant.hold_from1, u_mutant.even_lane0, u_mutant.odd_lane0,
        u_mutant.even_negate, u_mutant.odd_negate, u_mutant.acc_i[3:1], u_mutant.acc_q,
        u_mutant.burst_pending, u_mutant.burst_issue, u_mutant.fmt_track_id, u_mutant.fmt_track_valid,
        u_mutant.fmt_burst_mag, u_mutant.fmt_burst_phase, u_mutant.fmt_burst_index,
        u_mutant.fmt_burst_valid};

  assign sums_apart = acc_i[0] != u_mutant.acc_i[0];

  // Sequencer and front end of the block
  assign state = u_sequencer.state;
  assign tracking = u_timing_loop.tracking;
  assign front_end_empty = ~tracking & (u_interp.select_valid == 2'b00) & (u_interp.product_valid == 2'b00)
                         & ~u_interp.timed_valid0 & ~u_interp.timed_valid1 & ~slice_valid0 & ~slice_valid1;

  // Burst A can't end in a gate that took length 0
  assign no_end = (gate_length == 8'd0) & ~ends0[0] & ~ends1[0];

  // Both servos power up alike
  always_comb begin
    if (proof_top.first) begin
      assume (registers_equal & ~sums_apart);
    end
  end

  // The sums of burst A may differ only while no job can read them. That holds in the gate
  // that took length 0, in a later gate until its load clears them (the front end is empty
  // until then), and in a read gate, where the servo branch is stopped.
  always_comb begin
    if (proof_top.started) begin
      assert (outputs_equal);
`ifndef MITER_ONLY
      assert (registers_equal);
      assert (!sums_apart || (marked & ~burst_pending[0] & ~burst_issue[0]
                              & (no_end | front_end_empty | (~servo_served & (state != IDLE)))));
      assert (marked || (~even_lane0 & ~odd_lane0 & (burst_pending == 4'd0) & (burst_issue == 4'd0)));
      assert (u_sequencer.servo_enable == (clk_reset | ((state != IDLE) & servo_served)));
      assert (u_sequencer.fe_enable == (clk_reset | (state != IDLE)));
      assert ((state != IDLE && state != WAKE) || front_end_empty);
      assert (state != DRAIN || ~tracking);
`endif
    end
  end

endmodule

bind tru_servo servo_miter u_miter (.*);
