// Servo field after the address mark: Gray track ID, bursts A to D and the loop hold.
// Timed samples are numbered from the first one after the mark. Bits 0 to 19
// are decoded from Gray on the fly, and each burst accumulates I and Q against
// its bit number modulo 4. A finished burst goes to the CORDIC in the next
// cycle, and its result leaves on the formatter ports.
module tru_servo
  import tru_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_reset,

  input  logic                      load,
  input  logic                      config_capture,
  input  logic                      servo_served,

  // Slicer stage
  input  logic [TIMED_W-1:0]        slice_sample0,
  input  logic [TIMED_W-1:0]        slice_sample1,
  input  logic                      slice_bit0,
  input  logic                      slice_bit1,
  input  logic                      slice_valid0,
  input  logic                      slice_valid1,

  // Mark compare of this cycle
  input  logic                      mark_now,
  input  logic                      mark_lane,

  // Configuration
  input  logic [3:0][11:0]          burst_offset,
  input  logic [7:0]                burst_length,

  // CORDIC burst port and results
  output logic                      burst_job_valid,
  output logic [1:0]                burst_job_index,
  output logic [CORDIC_W-1:0]       burst_job_x,
  output logic [CORDIC_W-1:0]       burst_job_y,
  input  logic                      cordic_result_valid,
  input  logic [2:0]                cordic_result_tag,
  input  logic [ANGLE_W-1:0]        cordic_result_angle,
  input  logic [ANGLE_W-1:0]        cordic_result_mag,

  // Formatter port registers
  output logic [TRACK_W-1:0]        fmt_track_id,
  output logic                      fmt_track_valid,
  output logic [ANGLE_W-1:0]        fmt_burst_mag,
  output logic [ANGLE_W-1:0]        fmt_burst_phase,
  output logic [1:0]                fmt_burst_index,
  output logic                      fmt_burst_valid,

  output logic                      hold,
  output logic                      servo_busy
);

  localparam int BIT_W = 13;

  logic                        marked;
  logic                        marked_next;
  logic [BIT_W-1:0]            bit_count;
  logic [BIT_W-1:0]            bit_count_plus1;
  logic                        numbered0;
  logic                        numbered1;
  logic [BIT_W-1:0]            bit_number0;
  logic [BIT_W-1:0]            bit_number1;
  logic                        one_ahead;
  logic                        frozen;
  logic                        advance0;
  logic                        advance1;
  logic [BIT_W-1:0]            count_step2;
  logic [BIT_W-1:0]            count_step3;
  logic [BIT_W-1:0]            count_next;
  logic [BIT_W-1:0]            count_next_plus1;

  logic                        parity;
  logic [TRACK_W-1:0]          track_shift;
  logic [TRACK_W-1:0]          track_shift_next;
  logic                        track0;
  logic                        track1;
  logic                        binary0;
  logic                        binary1;
  logic                        track_done;

  logic                        hold_flag;
  logic                        hold_from0;
  logic                        hold_from1;

  logic [3:0][11:0]            gate_offset;
  logic [7:0]                  gate_length;
  logic [3:0][BIT_W-1:0]       burst_last;
  logic                        burst_empty;
  logic [3:0]                  window0;
  logic [3:0]                  window1;
  logic [3:0]                  ends0;
  logic [3:0]                  ends1;
  logic                        negate0;
  logic                        negate1;
  logic                        even_negate;
  logic                        odd_negate;
  logic                        even_lane0;
  logic                        odd_lane0;
  logic [BURST_ACC_W-1:0]      even_term;
  logic [BURST_ACC_W-1:0]      odd_term;
  logic [3:0]                  burst_done;
  logic [3:0]                  burst_pending;
  logic [3:0]                  pending_next;
  logic [3:0]                  burst_issue;
  logic [3:0][BURST_ACC_W-1:0] acc_i;
  logic [3:0][BURST_ACC_W-1:0] acc_q;
  logic [BURST_ACC_W-1:0]      job_i;
  logic [BURST_ACC_W-1:0]      job_q;

  // Bit numbers
  // Lane 1 is bit 0 when the mark completes on lane 0 in this cycle. That is
  // the only use of the unregistered compare, and it only selects results.
  assign numbered0 = marked & slice_valid0;
  assign numbered1 = slice_valid1 & (marked | (mark_now & ~mark_lane));
  assign bit_number0 = bit_count;
  assign bit_number1 = marked ? bit_count_plus1 : bit_count;
  assign one_ahead = mark_now & ~mark_lane & slice_valid1;

  // Counting stops far beyond the last window, so a long gate cannot wrap
  // into the track ID or a burst again
  assign frozen = bit_count[BIT_W-1] & bit_count[BIT_W-2];
  assign count_step2 = bit_count_plus1 + BIT_W'(1);
  assign count_step3 = bit_count_plus1 + BIT_W'(2);

  assign advance0 = slice_valid0 & ~frozen;
  assign advance1 = slice_valid1 & ~frozen;

  always_comb begin
    if (!marked) begin
      count_next = one_ahead ? BIT_W'(1) : BIT_W'(0);
      count_next_plus1 = one_ahead ? BIT_W'(2) : BIT_W'(1);
    end else if (advance1) begin
      count_next = count_step2;
      count_next_plus1 = count_step3;
    end else if (advance0) begin
      count_next = bit_count_plus1;
      count_next_plus1 = count_step2;
    end else begin
      count_next = bit_count;
      count_next_plus1 = bit_count_plus1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset | load) begin
      marked <= 1'b0;
      bit_count <= '0;
      bit_count_plus1 <= BIT_W'(1);
    end else begin
      marked <= marked_next;
      bit_count <= count_next;
      bit_count_plus1 <= count_next_plus1;
    end
  end

  // Track ID, Gray to binary as the bits arrive, most significant first
  assign track0 = numbered0 & (bit_number0 < BIT_W'(TRACK_W));
  assign track1 = numbered1 & (bit_number1 < BIT_W'(TRACK_W));
  assign binary0 = parity ^ slice_bit0;
  assign binary1 = parity ^ (track0 & slice_bit0) ^ slice_bit1;
  assign track_done = (track0 & (bit_number0 == BIT_W'(TRACK_W - 1))) | (track1 & (bit_number1 == BIT_W'(TRACK_W - 1)));

  always_comb begin
    track_shift_next = track_shift;
    if (track0) begin
      track_shift_next = {track_shift_next[TRACK_W-2:0], binary0};
    end
    if (track1) begin
      track_shift_next = {track_shift_next[TRACK_W-2:0], binary1};
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset | load) begin
      parity <= 1'b0;
    end else if (track1) begin
      parity <= binary1;
    end else if (track0) begin
      parity <= binary0;
    end
  end

  always_ff @(posedge clk) begin
    track_shift <= track_shift_next;
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      fmt_track_id <= '0;
      fmt_track_valid <= 1'b0;
    end else begin
      fmt_track_valid <= track_done;
      if (track_done) begin
        fmt_track_id <= track_shift_next;
      end
    end
  end

  // Burst settings of this gate
  // We copy them once, at edge 2, and every burst and hold compare reads the
  // copies. A write during a wedge would otherwise meet the compare pipeline
  // half-way and mix old and new windows for a few cycles.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      gate_offset <= {RESET_BURST_OFFSET_D, RESET_BURST_OFFSET_C, RESET_BURST_OFFSET_B, RESET_BURST_OFFSET_A};
      gate_length <= RESET_BURST_LENGTH;
    end else if (config_capture) begin
      gate_offset <= burst_offset;
      gate_length <= burst_length;
    end
  end

  // Window compares
  // They are made one cycle ahead on the next bit numbers, so the accumulators
  // only see registered flags. Before the mark the flags are not used, and
  // bit 0 on lane 1 of the marking cycle is compared with the offsets directly.
  assign burst_empty = gate_length == 8'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      burst_last[k] <= BIT_W'(gate_offset[k]) + BIT_W'(gate_length) - BIT_W'(1);
      window0[k] <= ~burst_empty & (count_next >= BIT_W'(gate_offset[k])) & (count_next <= burst_last[k]);
      window1[k] <= ~burst_empty & (count_next_plus1 >= BIT_W'(gate_offset[k])) & (count_next_plus1 <= burst_last[k]);
      ends0[k] <= ~burst_empty & (count_next == burst_last[k]);
      ends1[k] <= ~burst_empty & (count_next_plus1 == burst_last[k]);
    end
    hold_from0 <= count_next >= BIT_W'(gate_offset[0]);
    hold_from1 <= count_next_plus1 >= BIT_W'(gate_offset[0]);
  end

  // Loop hold from bit BURST_OFFSET_A on
  always_ff @(posedge clk) begin
    if (clk_reset | load) begin
      hold_flag <= 1'b0;
    end else begin
      hold_flag <= hold_flag | (numbered0 & hold_from0) | (numbered1 & (marked ? hold_from1 : gate_offset[0] == 12'd0));
    end
  end

  // The servo branch is stopped in read gates, so its flag is masked there
  assign hold = hold_flag & servo_served;

  // Burst accumulators
  // Bits of one cycle are consecutive, so one lane feeds I and the other Q.
  // Before the mark is registered only lane 1 can carry a bit, and it is bit 0,
  // so the signs and lanes follow from the two low count bits alone. They are
  // registered from the next count and reach the adders straight from flops.
  assign marked_next = marked | mark_now;
  assign negate0 = count_next[1] ^ count_next[0];
  assign negate1 = marked_next & ~count_next[1];

  always_ff @(posedge clk) begin
    if (clk_reset | load) begin
      even_lane0 <= 1'b0;
      odd_lane0 <= 1'b0;
      even_negate <= 1'b0;
      odd_negate <= 1'b0;
    end else begin
      even_lane0 <= marked_next & ~count_next[0];
      odd_lane0 <= marked_next & count_next[0];
      even_negate <= (marked_next & ~count_next[0]) ? negate0 : negate1;
      odd_negate <= (marked_next & count_next[0]) ? negate0 : negate1;
    end
  end

  // A subtraction is an add of the inverted sample with a carry in, so each
  // accumulator takes a single adder
  assign even_term = BURST_ACC_W'($signed(even_lane0 ? slice_sample0 : slice_sample1)) ^ {BURST_ACC_W{even_negate}};
  assign odd_term = BURST_ACC_W'($signed(odd_lane0 ? slice_sample0 : slice_sample1)) ^ {BURST_ACC_W{odd_negate}};

  for (genvar k = 0; k < 4; k++) begin : g_burst
    logic in0;
    logic in1;
    logic even_in;
    logic odd_in;

    assign in0 = numbered0 & window0[k];
    assign in1 = numbered1 & (marked ? window1[k] : ~burst_empty & (gate_offset[k] == 12'd0));
    assign even_in = even_lane0 ? in0 : in1;
    assign odd_in = odd_lane0 ? in0 : marked & in1;
    assign burst_done[k] = (numbered0 & ends0[k]) | (numbered1 & (marked ? ends1[k] : ~burst_empty & (burst_last[k] == '0)));

    always_ff @(posedge clk) begin
      if (clk_reset | load) begin
        acc_i[k] <= '0;
        acc_q[k] <= '0;
      end else begin
        if (even_in) begin
          acc_i[k] <= acc_i[k] + even_term + BURST_ACC_W'(even_negate);
        end
        if (odd_in) begin
          acc_q[k] <= acc_q[k] + odd_term + BURST_ACC_W'(odd_negate);
        end
      end
    end
  end

  // Burst jobs, lowest index first, one a cycle
  // The one-hot choice is registered with the pending flags, so the job
  // select in front of the CORDIC is a plain AND-OR.
  assign pending_next = (burst_pending & ~burst_issue) | burst_done;

  always_ff @(posedge clk) begin
    if (clk_reset | load) begin
      burst_pending <= '0;
      burst_issue <= '0;
    end else begin
      burst_pending <= pending_next;
      burst_issue <= pending_next & ~(pending_next - 4'd1);
    end
  end

  always_comb begin
    job_i = '0;
    job_q = '0;
    for (int k = 0; k < 4; k++) begin
      job_i = job_i | (acc_i[k] & {BURST_ACC_W{burst_issue[k]}});
      job_q = job_q | (acc_q[k] & {BURST_ACC_W{burst_issue[k]}});
    end
  end

  assign burst_job_valid = |burst_issue;
  assign burst_job_index = {burst_issue[3] | burst_issue[2], burst_issue[3] | burst_issue[1]};
  assign burst_job_x = CORDIC_W'($signed(job_i) >>> 2);
  assign burst_job_y = CORDIC_W'($signed(job_q) >>> 2);

  // Burst results
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      fmt_burst_mag <= '0;
      fmt_burst_phase <= '0;
      fmt_burst_index <= '0;
      fmt_burst_valid <= 1'b0;
    end else begin
      fmt_burst_valid <= cordic_result_valid & cordic_result_tag[2];
      if (cordic_result_valid && cordic_result_tag[2]) begin
        fmt_burst_mag <= cordic_result_mag;
        fmt_burst_phase <= cordic_result_angle;
        fmt_burst_index <= cordic_result_tag[1:0];
      end
    end
  end

  assign servo_busy = (|burst_pending) | fmt_track_valid | fmt_burst_valid;

endmodule
