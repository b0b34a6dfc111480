// Error-tolerant mark correlator, used for the sync mark and the servo address mark.
// Slicer decisions enter as bits, and every cycle the 24-bit windows ending on
// lane 0 and on lane 1 are compared with the pattern. The first window since
// the load with at most max_errors mismatches is taken, lane 0 first, and the
// search then stops until the next load.
module tru_sync_corr
  import tru_pkg::*;
(
  input  logic              clk,
  input  logic              clk_reset,

  input  logic              load,
  input  logic              slice_bit0,
  input  logic              slice_bit1,
  input  logic              slice_valid0,
  input  logic              slice_valid1,

  // Configuration
  input  logic [MARK_W-1:0] pattern,
  input  logic [1:0]        max_errors,

  // Compare result of this cycle, before the found register
  output logic              mark_now,
  output logic              mark_lane,

  // Found pulse and lane, registered
  output logic              found,
  output logic              found_lane
);

  localparam int COUNT_W = $clog2(MARK_W + 1);

  logic [MARK_W-2:0]  history;
  logic [COUNT_W-1:0] bit_count;
  logic               searched;
  logic [MARK_W-1:0]  window0;
  logic [MARK_W-1:0]  window1;
  logic [MARK_W-1:0]  mismatch0;
  logic [MARK_W-1:0]  mismatch1;
  logic [COUNT_W-1:0] errors0;
  logic [COUNT_W-1:0] errors1;
  logic               full0;
  logic               full1;
  logic               match0;
  logic               match1;

  // Windows ending on each lane, earliest bit at the top
  assign window0 = {history, slice_bit0};
  assign window1 = {history[MARK_W-3:0], slice_bit0, slice_bit1};
  assign mismatch0 = window0 ^ pattern;
  assign mismatch1 = window1 ^ pattern;

  always_comb begin
    errors0 = '0;
    errors1 = '0;
    for (int i = 0; i < MARK_W; i++) begin
      errors0 = errors0 + COUNT_W'(mismatch0[i]);
      errors1 = errors1 + COUNT_W'(mismatch1[i]);
    end
  end

  // A window counts once 24 bits have entered since the load
  assign full0 = bit_count >= COUNT_W'(MARK_W - 1);
  assign full1 = bit_count >= COUNT_W'(MARK_W - 2);
  assign match0 = slice_valid0 & full0 & (errors0 <= COUNT_W'(max_errors));
  assign match1 = slice_valid1 & full1 & (errors1 <= COUNT_W'(max_errors));
  assign mark_now = ~searched & (match0 | match1);
  assign mark_lane = ~match0;

  // Bit history
  always_ff @(posedge clk) begin
    if (slice_valid1) begin
      history <= {history[MARK_W-4:0], slice_bit0, slice_bit1};
    end else if (slice_valid0) begin
      history <= {history[MARK_W-3:0], slice_bit0};
    end
  end

  // Search state
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      bit_count <= '0;
      searched <= 1'b0;
      found <= 1'b0;
      found_lane <= 1'b0;
    end else begin
      if (load) begin
        bit_count <= '0;
        searched <= 1'b0;
      end else begin
        if (!full0) begin
          bit_count <= bit_count + COUNT_W'(slice_valid0) + COUNT_W'(slice_valid1);
        end
        searched <= searched | mark_now;
      end
      found <= mark_now;
      if (mark_now) begin
        found_lane <= mark_lane;
      end
    end
  end

endmodule
