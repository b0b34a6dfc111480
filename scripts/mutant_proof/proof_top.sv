// The block in functional use, from power-up through rst_n and aresetn
module proof_top (
  input  logic        clk,
  input  logic        aclk_enable,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [7:0]  adc_sample0,
  input  logic [7:0]  adc_sample1,
  input  logic        fmt_read_gate,
  input  logic        fmt_servo_gate,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic [7:0]  scan_in
);

  logic       aclk;
  logic [3:0] edges = 4'd0;
  logic       first = 1'b1;
  logic       held;
  logic       started;

  // aclk rises with clk at edges of free choice
  tru_clock_gate u_aclk (
    .clk        (clk),
    .enable     (aclk_enable),
    .test_enable(1'b0),
    .gated_clk  (aclk)
  );

  // Both resets are held for the first four edges, and the checks start at edge 10,
  // once clk_reset has cleared the clk registers. Every input is free from edge 4 on.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!started) begin
      edges <= edges + 4'd1;
    end
  end

  assign held = edges < 4'd4;
  assign started = edges >= 4'd10;

  tru u_tru (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n & ~held),
    .aresetn        (aresetn & ~held),
    .adc_sample0    (adc_sample0),
    .adc_sample1    (adc_sample1),
    .det_sample0    (),
    .det_sample1    (),
    .det_valid0     (),
    .det_valid1     (),
    .fmt_read_gate  (fmt_read_gate),
    .fmt_servo_gate (fmt_servo_gate),
    .fmt_tracking   (),
    .fmt_sync_found (),
    .fmt_sync_lane  (),
    .fmt_sam_found  (),
    .fmt_track_id   (),
    .fmt_track_valid(),
    .fmt_burst_mag  (),
    .fmt_burst_phase(),
    .fmt_burst_index(),
    .fmt_burst_valid(),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rvalid   (),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );

endmodule
