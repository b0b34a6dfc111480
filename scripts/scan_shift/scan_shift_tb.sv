`timescale 1ns / 1ps

// Scan shift bench: a pseudo-random stream through every chain
module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam realtime HALF_PERIOD = 5.0;

  logic        shift_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  logic [9:0]  det_sample0;
  logic [9:0]  det_sample1;
  logic        det_valid0;
  logic        det_valid1;
  logic        fmt_tracking;
  logic        fmt_sync_found;
  logic        fmt_sync_lane;
  logic        fmt_sam_found;
  logic [19:0] fmt_track_id;
  logic        fmt_track_valid;
  logic [15:0] fmt_burst_mag;
  logic [15:0] fmt_burst_phase;
  logic [1:0]  fmt_burst_index;
  logic        fmt_burst_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  // Both clock pins carry the shift clock in phase; functional inputs are held quiet
  tru dut (
    .clk            (shift_clk),
    .aclk           (shift_clk),
    .rst_n          (1'b1),
    .aresetn        (1'b1),
    .adc_sample0    (8'd0),
    .adc_sample1    (8'd0),
    .det_sample0    (det_sample0),
    .det_sample1    (det_sample1),
    .det_valid0     (det_valid0),
    .det_valid1     (det_valid1),
    .fmt_read_gate  (1'b0),
    .fmt_servo_gate (1'b0),
    .fmt_tracking   (fmt_tracking),
    .fmt_sync_found (fmt_sync_found),
    .fmt_sync_lane  (fmt_sync_lane),
    .fmt_sam_found  (fmt_sam_found),
    .fmt_track_id   (fmt_track_id),
    .fmt_track_valid(fmt_track_valid),
    .fmt_burst_mag  (fmt_burst_mag),
    .fmt_burst_phase(fmt_burst_phase),
    .fmt_burst_index(fmt_burst_index),
    .fmt_burst_valid(fmt_burst_valid),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int chains;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  int longest;
  int cycles;
  bit stream [MAX_CHAINS][$];
  int compared [MAX_CHAINS];
  int wrong [MAX_CHAINS];
  int first_wrong [MAX_CHAINS];
  logic [31:0] lfsr [MAX_CHAINS];

  // One bit of a 32-bit Galois LFSR, seeded apart for each chain
  function automatic bit next_bit(input int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  initial begin : shift
    bit failed;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN SHIFT FAIL: no chain count");
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length or polarity", chain);
        $fatal(1);
      end
      invert[chain] = flag != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = longest + EXTRA_BITS;

    // Bit k goes in before rising edge k and must leave after edge k + length - 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        bit value;
        value = next_bit(chain);
        stream[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(HALF_PERIOD);
      shift_clk = 1'b1;
      #(HALF_PERIOD);
      shift_clk = 1'b0;
      for (int chain = 0; chain < chains; chain++) begin
        int sent;
        sent = cycle - length[chain] + 1;
        if (sent < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== (stream[chain][sent] ^ invert[chain])) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = sent;
        end
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong%s", chain, length[chain],
               invert[chain] ? "inverting" : "same polarity", compared[chain], wrong[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(" (first at bit %0d)", first_wrong[chain]));
      if (wrong[chain] != 0 || compared[chain] < EXTRA_BITS) failed = 1'b1;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
