// AXI4-Lite slave and the configuration registers behind their write-enable gates.
// The slave sees each valid one aclk edge late through its port register, so
// every ready is high for one cycle and then low while we look at what was
// caught. A write first registers the word's gate enable and is performed at
// the next edge, as bvalid rises. Only bready and rready reach their flops
// through logic, so that a response is neither dropped nor given twice.
module tru_axi_regs
  import tru_pkg::*;
(
  input  logic                 aclk,
  input  logic                 aresetn,
  input  logic                 scan_en,

  // AXI4-Lite pins
  // Registers are words, so the two low address bits are not registered
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  // clk domain in reset or about to be
  input  logic                 bus_block,

  // Bus reset
  output logic                 axi_reset,
  output logic                 reset_request,

  // Coefficient table access
  output logic                 write_start,
  output logic [11:2]          write_addr,
  output logic [31:0]          write_data,
  output logic [3:0]           write_strobe,
  output logic [11:2]          read_addr,
  input  logic [31:0]          coef_read_data,

  // Configuration
  output logic [3:0]           kp,
  output logic [3:0]           ki,
  output logic [8:0]           threshold,
  output logic [7:0]           skip,
  output logic [FREQ_W-1:0]    freq_min,
  output logic [FREQ_W-1:0]    freq_max,
  output logic [MARK_W-1:0]    sync_pattern,
  output logic [MARK_W-1:0]    sam_pattern,
  output logic [1:0]           sync_errors,
  output logic [1:0]           sam_errors,
  output logic [3:0][11:0]     burst_offset,
  output logic [7:0]           burst_length,
  output logic [5:0]           clear_toggle,

  // Status from the clk domain
  input  logic [2:0]           state_code,
  input  logic                 tracking,
  input  logic                 servo_served,
  input  logic [5:0]           sticky,
  input  logic [ANGLE_W-1:0]   est_phi1,
  input  logic [ANGLE_W-1:0]   est_phi2,
  input  logic [FREQ_W-1:0]    est_freq,
  input  logic [POS_W-1:0]     est_pos,
  input  logic [FREQ_W-1:0]    loop_freq,
  input  logic [TRACK_W-1:0]   track_id
);

  // Words behind write-enable gates
  localparam int WORD_LOOP = 0;
  localparam int WORD_ACQ = 1;
  localparam int WORD_FREQ_MIN = 2;
  localparam int WORD_FREQ_MAX = 3;
  localparam int WORD_SYNC_PATTERN = 4;
  localparam int WORD_SAM_PATTERN = 5;
  localparam int WORD_MARK_ERRORS = 6;
  localparam int WORD_BURST_AB = 7;
  localparam int WORD_BURST_CD = 8;
  localparam int WORD_BURST_LENGTH = 9;
  localparam int WORD_STICKY = 10;
  localparam int WORD_COUNT = 11;

  localparam logic [WORD_COUNT-1:0][11:0] WORD_ADDR = {
    ADDR_STICKY,
    ADDR_BURST_LENGTH,
    ADDR_BURST_CD,
    ADDR_BURST_AB,
    ADDR_MARK_ERRORS,
    ADDR_SAM_PATTERN,
    ADDR_SYNC_PATTERN,
    ADDR_FREQ_MAX,
    ADDR_FREQ_MIN,
    ADDR_ACQ,
    ADDR_LOOP
  };

  logic [11:2]          awaddr_port;
  logic                 awvalid_port;
  logic [31:0]          wdata_port;
  logic [3:0]           wstrb_port;
  logic                 wvalid_port;
  logic [11:2]          araddr_port;
  logic                 arvalid_port;
  logic                 aresetn_port;

  logic                 awready_seen;
  logic                 wready_seen;
  logic                 arready_seen;
  logic                 aw_accept;
  logic                 w_accept;
  logic                 ar_accept;
  logic                 aw_held;
  logic                 w_held;
  logic [11:2]          addr_hold;
  logic                 writing;
  logic                 ready_allowed;

  logic [WORD_COUNT-1:0] word_enable;
  logic [WORD_COUNT-1:0] word_clk;
  logic [31:0]          read_value;
  logic [11:0]          offset_a;
  logic [11:0]          offset_b;
  logic [11:0]          offset_c;
  logic [11:0]          offset_d;

  // Port registers
  always_ff @(posedge aclk) begin
    awaddr_port <= s_axi_awaddr[11:2];
    awvalid_port <= s_axi_awvalid;
    wdata_port <= s_axi_wdata;
    wstrb_port <= s_axi_wstrb;
    wvalid_port <= s_axi_wvalid;
    araddr_port <= s_axi_araddr[11:2];
    arvalid_port <= s_axi_arvalid;
    aresetn_port <= aresetn;
  end

  // Bus reset, registered beside the gate enables so that both act at the same edge
  always_ff @(posedge aclk) begin
    axi_reset <= ~aresetn_port;
  end

  assign reset_request = ~aresetn_port;

  // Handshakes caught by the port registers
  assign aw_accept = awvalid_port & awready_seen;
  assign w_accept = wvalid_port & wready_seen;
  assign ar_accept = arvalid_port & arready_seen;

  always_ff @(posedge aclk) begin
    awready_seen <= s_axi_awready;
    wready_seen <= s_axi_wready;
    arready_seen <= s_axi_arready;
  end

  // Ready may rise at the last reset edge of either domain, since the slave is idle after it
  assign ready_allowed = aresetn_port & ~bus_block;

  // Write channel
  assign write_start = (aw_held | aw_accept) & (w_held | w_accept);
  assign write_addr = aw_held ? addr_hold : awaddr_port;

  always_ff @(posedge aclk) begin
    if (aw_accept) begin
      addr_hold <= awaddr_port;
    end
    if (w_accept) begin
      write_data <= wdata_port;
      write_strobe <= wstrb_port;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      writing <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_accept) & ~write_start;
      w_held <= (w_held | w_accept) & ~write_start;
      writing <= write_start;
      s_axi_bvalid <= writing | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  always_ff @(posedge aclk) begin
    s_axi_awready <= ready_allowed & ~s_axi_awready & (axi_reset | ~(aw_held | aw_accept | writing | s_axi_bvalid));
    s_axi_wready <= ready_allowed & ~s_axi_wready & (axi_reset | ~(w_held | w_accept | writing | s_axi_bvalid));
  end

  assign s_axi_bresp = 2'b00;

  // Read channel
  assign read_addr = araddr_port;

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= ar_accept | (s_axi_rvalid & ~s_axi_rready);
    end
    s_axi_arready <= ready_allowed & ~s_axi_arready & (axi_reset | ~(ar_accept | s_axi_rvalid));
    if (ar_accept) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = 2'b00;

  // Write-enable gates, open during a bus reset
  for (genvar i = 0; i < WORD_COUNT; i++) begin : g_word
    always_ff @(posedge aclk) begin
      word_enable[i] <= reset_request | (write_start & (write_addr == WORD_ADDR[i][11:2]));
    end

    tru_clock_gate u_gate (
      .clk        (aclk),
      .enable     (word_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (word_clk[i])
    );
  end

  // Configuration words
  always_ff @(posedge word_clk[WORD_LOOP]) begin
    if (axi_reset) begin
      kp <= RESET_KP;
      ki <= RESET_KI;
      threshold <= RESET_THRESHOLD;
    end else begin
      if (write_strobe[0]) begin
        kp <= write_data[3:0];
      end
      if (write_strobe[1]) begin
        ki <= write_data[11:8];
      end
      if (write_strobe[2]) begin
        threshold[7:0] <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        threshold[8] <= write_data[24];
      end
    end
  end

  always_ff @(posedge word_clk[WORD_ACQ]) begin
    if (axi_reset) begin
      skip <= RESET_SKIP;
    end else if (write_strobe[0]) begin
      skip <= write_data[7:0];
    end
  end

  always_ff @(posedge word_clk[WORD_FREQ_MIN]) begin
    if (axi_reset) begin
      freq_min <= RESET_FREQ_MIN;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (write_strobe[b]) begin
          freq_min[8*b+:8] <= write_data[8*b+:8];
        end
      end
    end
  end

  always_ff @(posedge word_clk[WORD_FREQ_MAX]) begin
    if (axi_reset) begin
      freq_max <= RESET_FREQ_MAX;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (write_strobe[b]) begin
          freq_max[8*b+:8] <= write_data[8*b+:8];
        end
      end
    end
  end

  always_ff @(posedge word_clk[WORD_SYNC_PATTERN]) begin
    if (axi_reset) begin
      sync_pattern <= RESET_SYNC_PATTERN;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (write_strobe[b]) begin
          sync_pattern[8*b+:8] <= write_data[8*b+:8];
        end
      end
    end
  end

  always_ff @(posedge word_clk[WORD_SAM_PATTERN]) begin
    if (axi_reset) begin
      sam_pattern <= RESET_SAM_PATTERN;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (write_strobe[b]) begin
          sam_pattern[8*b+:8] <= write_data[8*b+:8];
        end
      end
    end
  end

  always_ff @(posedge word_clk[WORD_MARK_ERRORS]) begin
    if (axi_reset) begin
      sync_errors <= RESET_MARK_ERRORS;
      sam_errors <= RESET_MARK_ERRORS;
    end else begin
      if (write_strobe[0]) begin
        sync_errors <= write_data[1:0];
      end
      if (write_strobe[1]) begin
        sam_errors <= write_data[9:8];
      end
    end
  end

  always_ff @(posedge word_clk[WORD_BURST_AB]) begin
    if (axi_reset) begin
      offset_a <= RESET_BURST_OFFSET_A;
      offset_b <= RESET_BURST_OFFSET_B;
    end else begin
      if (write_strobe[0]) begin
        offset_a[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        offset_a[11:8] <= write_data[11:8];
      end
      if (write_strobe[2]) begin
        offset_b[7:0] <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        offset_b[11:8] <= write_data[27:24];
      end
    end
  end

  always_ff @(posedge word_clk[WORD_BURST_CD]) begin
    if (axi_reset) begin
      offset_c <= RESET_BURST_OFFSET_C;
      offset_d <= RESET_BURST_OFFSET_D;
    end else begin
      if (write_strobe[0]) begin
        offset_c[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        offset_c[11:8] <= write_data[11:8];
      end
      if (write_strobe[2]) begin
        offset_d[7:0] <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        offset_d[11:8] <= write_data[27:24];
      end
    end
  end

  assign burst_offset = {offset_d, offset_c, offset_b, offset_a};

  always_ff @(posedge word_clk[WORD_BURST_LENGTH]) begin
    if (axi_reset) begin
      burst_length <= RESET_BURST_LENGTH;
    end else if (write_strobe[0]) begin
      burst_length <= write_data[7:0];
    end
  end

  // Sticky clears leave as toggles, one per bit
  always_ff @(posedge word_clk[WORD_STICKY]) begin
    if (axi_reset) begin
      clear_toggle <= '0;
    end else if (write_strobe[0]) begin
      clear_toggle <= clear_toggle ^ write_data[5:0];
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (araddr_port)
      ADDR_ID[11:2]: read_value = ID_VALUE;
      ADDR_LOOP[11:2]: read_value = {7'd0, threshold, 4'd0, ki, 4'd0, kp};
      ADDR_ACQ[11:2]: read_value = {24'd0, skip};
      ADDR_FREQ_MIN[11:2]: read_value = {8'd0, freq_min};
      ADDR_FREQ_MAX[11:2]: read_value = {8'd0, freq_max};
      ADDR_SYNC_PATTERN[11:2]: read_value = {8'd0, sync_pattern};
      ADDR_SAM_PATTERN[11:2]: read_value = {8'd0, sam_pattern};
      ADDR_MARK_ERRORS[11:2]: read_value = {22'd0, sam_errors, 6'd0, sync_errors};
      ADDR_BURST_AB[11:2]: read_value = {4'd0, offset_b, 4'd0, offset_a};
      ADDR_BURST_CD[11:2]: read_value = {4'd0, offset_d, 4'd0, offset_c};
      ADDR_BURST_LENGTH[11:2]: read_value = {24'd0, burst_length};
      ADDR_STATUS[11:2]: read_value = {27'd0, servo_served, tracking, state_code};
      ADDR_STICKY[11:2]: read_value = {26'd0, sticky};
      ADDR_EST_PHASE[11:2]: read_value = {est_phi2, est_phi1};
      ADDR_EST_FREQ[11:2]: read_value = {8'd0, est_freq};
      ADDR_EST_POS[11:2]: read_value = {8'd0, est_pos};
      ADDR_LOOP_FREQ[11:2]: read_value = {8'd0, loop_freq};
      ADDR_TRACK_ID[11:2]: read_value = {12'd0, track_id};
      default: read_value = coef_read_data;
    endcase
  end

endmodule
