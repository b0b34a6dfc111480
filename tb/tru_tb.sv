`timescale 1ns / 1ps

// Self-checking top-level testbench of tru, driven by the reference model's cases
module tru_tb;
  import tru_pkg::*;

  // Edges from the specification and the interface, counted in clk edges
  localparam int DET_DRAIN_EDGES = 5;
  localparam int RESULT_DRAIN_EDGES = 22;
  localparam int RESET_TAKES_EDGES = 5;
  localparam int RESET_HOLDS_EDGES = 12;
  localparam int WINDOW_PAIRS = 64;
  localparam int DET_LATENCY_EDGES = 4;
  localparam int WRITE_LATENCY_EDGES = 4;
  localparam int CLEAR_AFTER_WRITE_EDGES = 1;
  localparam int STICKY_AFTER_PULSE_EDGES = 1;
  localparam int CONFLICT_AFTER_GATES_EDGES = 1;

  // Bench settings
  localparam int TAIL_EDGES = 48;
  localparam int AXI_TIMEOUT_SLOTS = 64;
  localparam int IDLE_EDGES = 4000;
  localparam int HELD_AFTER_RESET_EDGES = 120;
  localparam int RISE_IN_RESET_EDGES = 8;
  localparam int WATCHDOG_EDGES = 250000;
  localparam string SERVO_CASE = "servo_p20";
  localparam string READ_CASE = "workload";

  // STICKY bits
  localparam int STICKY_SYNC = 0;
  localparam int STICKY_SAM = 1;
  localparam int STICKY_TRACK = 2;
  localparam int STICKY_BURST = 3;
  localparam int STICKY_CLAMP = 4;
  localparam int STICKY_CONFLICT = 5;

  // STATUS state codes
  localparam logic [2:0] STATE_WAKE = 3'd1;
  localparam logic [2:0] STATE_ACQUIRE = 3'd2;
  localparam logic [2:0] STATE_ESTIMATE = 3'd3;
  localparam logic [2:0] STATE_TRACK = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  // Edges of a gate counted back from its load: the gate is sampled high at load - 85 - skip,
  // window 2 takes its pairs from load - 51 to load - 20
  localparam int LOAD_AFTER_GATE_EDGES = 85;
  localparam int ACQUIRE_BEFORE_LOAD_EDGES = 40;
  localparam int ESTIMATE_BEFORE_LOAD_EDGES = 10;
  localparam int STATUS_LEAD_EDGES = 30;
  localparam int STATUS_FIRST_EDGE = 16;
  localparam int STATUS_SPACING_EDGES = 24;

  // Ports
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic [7:0]  adc_sample0 = '0;
  logic [7:0]  adc_sample1 = '0;
  logic [9:0]  det_sample0;
  logic [9:0]  det_sample1;
  logic        det_valid0;
  logic        det_valid1;
  logic        fmt_read_gate = 1'b0;
  logic        fmt_servo_gate = 1'b0;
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
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tru dut (.*);

  logic axi_check_enable = 1'b0;
  logic axi_check_flush = 1'b0;
  logic axi_balanced;

  tru_axi_checker axi_checker (
    .aclk    (aclk),
    .enable  (axi_check_enable),
    .flush   (axi_check_flush),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .balanced (axi_balanced)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns = 0.0;
  int  edge_count = -1;
  bit  clocks_running = 1'b0;

  // aclk rises with clk at every even edge, so edge 0 is an aclk edge
  initial begin : clock_generator
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL no +period_ns given");
      $error("no clock period");
      $finish;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clocks_running = 1'b1;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      edge_count = edge_count + 1;
      aclk = ~aclk;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    #(period_ns * WATCHDOG_EDGES);
    fail($sformatf("watchdog: no verdict after %0d edges", WATCHDOG_EDGES));
  end

  // ---------------------------------------------------------------------------
  // Verdict

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at edge %0d: %s", edge_count, message);
      $error("bench check failed");
      $finish;
    end
  endfunction

  function automatic void expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Edge background_tasks. Every bench process runs at falling clk edges, after edge_count.

  task automatic wait_edge(input int edge_number);
    while (edge_count < edge_number) begin
      @(negedge clk);
    end
  endtask

  // The falling edge just after the next aclk edge
  task automatic axi_slot();
    do begin
      @(negedge clk);
    end while (edge_count % 2 != 0);
  endtask

  task automatic align_slot();
    if (edge_count % 2 != 0) begin
      axi_slot();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register map

  logic [31:0] shadow [logic [11:0]];

  // Clears of each STICKY bit performed since the last aresetn, which resets their toggles
  int sticky_clears [6];

  function automatic bit is_coef(input logic [11:0] address);
    return address >= ADDR_COEF_BASE && address < ADDR_COEF_BASE + 12'(16 * 8)
           && address[1:0] == 2'b00 && address[2] * 4 < TAPS;
  endfunction

  // Bits of a configuration register that the interface defines
  function automatic logic [31:0] config_mask(input logic [11:0] address);
    logic [31:0] mask;
    case (address)
      ADDR_LOOP: return 32'h01FF_0F0F;
      ADDR_ACQ: return 32'h0000_00FF;
      ADDR_FREQ_MIN, ADDR_FREQ_MAX: return 32'h00FF_FFFF;
      ADDR_SYNC_PATTERN, ADDR_SAM_PATTERN: return 32'h00FF_FFFF;
      ADDR_MARK_ERRORS: return 32'h0000_0303;
      ADDR_BURST_AB, ADDR_BURST_CD: return 32'h0FFF_0FFF;
      ADDR_BURST_LENGTH: return 32'h0000_00FF;
      default: begin
        mask = '0;
        if (is_coef(address)) begin
          for (int t = 0; t < 4; t++) begin
            if (address[2] * 4 + t < TAPS) begin
              mask[8*t +: 8] = 8'hFF;
            end
          end
        end
        return mask;
      end
    endcase
  endfunction

  function automatic void shadow_reset();
    foreach (sticky_clears[b]) begin
      sticky_clears[b] = 0;
    end
    shadow.delete();
    shadow[ADDR_LOOP] = {7'd0, RESET_THRESHOLD, 4'd0, RESET_KI, 4'd0, RESET_KP};
    shadow[ADDR_ACQ] = {24'd0, RESET_SKIP};
    shadow[ADDR_FREQ_MIN] = {8'd0, RESET_FREQ_MIN};
    shadow[ADDR_FREQ_MAX] = {8'd0, RESET_FREQ_MAX};
    shadow[ADDR_SYNC_PATTERN] = {8'd0, RESET_SYNC_PATTERN};
    shadow[ADDR_SAM_PATTERN] = {8'd0, RESET_SAM_PATTERN};
    shadow[ADDR_MARK_ERRORS] = {22'd0, RESET_MARK_ERRORS, 6'd0, RESET_MARK_ERRORS};
    shadow[ADDR_BURST_AB] = {4'd0, RESET_BURST_OFFSET_B, 4'd0, RESET_BURST_OFFSET_A};
    shadow[ADDR_BURST_CD] = {4'd0, RESET_BURST_OFFSET_D, 4'd0, RESET_BURST_OFFSET_C};
    shadow[ADDR_BURST_LENGTH] = {24'd0, RESET_BURST_LENGTH};
    for (int phase = 0; phase < 16; phase++) begin
      for (int word = 0; word * 4 < TAPS; word++) begin
        shadow[ADDR_COEF_BASE + 12'(8 * phase + 4 * word)] = '0;
      end
    end
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe);
    logic [31:0] mask;
    if (address == ADDR_STICKY && strobe[0]) begin
      for (int b = 0; b < 6; b++) begin
        sticky_clears[b] += data[b];
      end
    end
    mask = config_mask(address);
    if (mask == '0) begin
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        shadow[address][8*b +: 8] = data[8*b +: 8] & mask[8*b +: 8];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master. One write and one read may be in flight at once.

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit backpressure = 1'b0;
  int last_read_edge = 0;

  task automatic write_acquire();
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
  endtask

  task automatic read_acquire();
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
  endtask

  function automatic int response_delay();
    return backpressure ? $urandom_range(0, 2) : 0;
  endfunction

  // Waits for bvalid two aclk edges after the write was accepted and completes the response
  task automatic finish_write(input int last_handshake_edge, input int delay,
                              output int performed_edge);
    int slots;
    slots = 0;
    while (!s_axi_bvalid) begin
      axi_slot();
      slots++;
      if (slots > AXI_TIMEOUT_SLOTS) begin
        fail("no write response");
      end
    end
    performed_edge = edge_count;
    if (performed_edge != last_handshake_edge + WRITE_LATENCY_EDGES) begin
      fail($sformatf("bvalid rose %0d edges after the write was accepted",
                     performed_edge - last_handshake_edge));
    end
    repeat (delay) axi_slot();
    s_axi_bready = 1'b1;
    axi_slot();
    s_axi_bready = 1'b0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order);
    int accept_edge;
    write_acquire();
    write_transfer(address, data, strobe, order, response_delay(), accept_edge);
    write_busy = 1'b0;
  endtask

  // One write on a channel the caller holds, returning the edge of the later handshake
  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int order, input int delay,
                                output int accept_edge);
    int address_edge;
    int data_edge;
    int performed_edge;
    int slots;
    bit address_taken;
    bit data_taken;
    bit address_handshake;
    bit data_handshake;
    align_slot();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    address_taken = 1'b0;
    data_taken = 1'b0;
    slots = 0;
    while (!(address_taken && data_taken)) begin
      address_handshake = s_axi_awvalid && s_axi_awready;
      data_handshake = s_axi_wvalid && s_axi_wready;
      axi_slot();
      if (address_handshake) begin
        address_taken = 1'b1;
        address_edge = edge_count;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      if (data_handshake) begin
        data_taken = 1'b1;
        data_edge = edge_count;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
      if (address_taken && !data_taken) begin
        s_axi_wvalid = 1'b1;
      end
      if (data_taken && !address_taken) begin
        s_axi_awvalid = 1'b1;
      end
      slots++;
      if (slots > AXI_TIMEOUT_SLOTS) begin
        fail($sformatf("write to 0x%03h not accepted", address));
      end
    end
    accept_edge = address_edge > data_edge ? address_edge : data_edge;
    finish_write(accept_edge, delay, performed_edge);
    shadow_write(address, data, strobe);
  endtask

  // The write and read ready outputs pulse every other aclk cycle while idle. Finds their
  // phase and, where it does not suit, shifts it with a write to an unlisted address or a
  // read of ID, until the ready is due high (launched) at launch_edge.
  task automatic align_ready(input bit write_channel, input int launch_edge);
    int slots;
    int high_edge;
    int delay;
    int accept_edge;
    logic [31:0] data;
    for (int attempt = 0; attempt < 4; attempt++) begin
      align_slot();
      slots = 0;
      while (!(write_channel ? (s_axi_awready && s_axi_wready) : s_axi_arready)) begin
        axi_slot();
        slots++;
        if (slots > 8) begin
          fail("ready does not pulse on an idle port");
        end
      end
      high_edge = edge_count;
      if (high_edge > launch_edge) begin
        fail($sformatf("transfer due at edge %0d cannot be scheduled any more", launch_edge));
      end
      if ((launch_edge - high_edge) % 4 == 0) begin
        return;
      end
      // The next ready pulse comes 10 edges after a write and 8 after a read, plus two for
      // each response slot held
      delay = ((launch_edge - high_edge - (write_channel ? 10 : 8)) / 2) % 2;
      if (delay < 0) begin
        delay = -delay;
      end
      if (write_channel) begin
        write_transfer(12'h0FC, 32'h0, 4'hF, 0, delay, accept_edge);
      end else begin
        read_transfer(ADDR_ID, delay, data);
      end
    end
    fail($sformatf("ready could not be brought into phase for edge %0d", launch_edge));
  endtask

  // A write performed exactly at aclk edge performed_edge (the edge at which bvalid rises)
  task automatic axi_write_at(input int performed_edge, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    int handshake_edge;
    int seen_edge;
    write_acquire();
    if (performed_edge % 2 != 0) begin
      fail($sformatf("timed write at odd edge %0d", performed_edge));
    end
    handshake_edge = performed_edge - WRITE_LATENCY_EDGES;
    align_ready(1'b1, handshake_edge - 2);
    wait_edge(handshake_edge - 2);
    if (!(s_axi_awready && s_axi_wready)) begin
      fail($sformatf("slave not ready for the timed write to 0x%03h", address));
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    finish_write(handshake_edge, 0, seen_edge);
    if (seen_edge != performed_edge) begin
      fail($sformatf("timed write to 0x%03h performed at edge %0d, not %0d", address, seen_edge,
                     performed_edge));
    end
    shadow_write(address, data, strobe);
    write_busy = 1'b0;
  endtask

  // Waits for rvalid one aclk edge after the address, returns the data
  task automatic finish_read(input int delay, output logic [31:0] data);
    if (s_axi_rvalid) begin
      fail("rvalid at the edge that accepted the read address");
    end
    axi_slot();
    if (!s_axi_rvalid) begin
      fail("rvalid did not rise at the aclk edge after the read address");
    end
    last_read_edge = edge_count;
    data = s_axi_rdata;
    repeat (delay) axi_slot();
    s_axi_rready = 1'b1;
    axi_slot();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    read_acquire();
    read_transfer(address, response_delay(), data);
    read_busy = 1'b0;
  endtask

  task automatic read_transfer(input logic [11:0] address, input int delay,
                               output logic [31:0] data);
    int slots;
    bit handshake;
    align_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    slots = 0;
    do begin
      handshake = s_axi_arready;
      axi_slot();
      slots++;
      if (slots > AXI_TIMEOUT_SLOTS) begin
        fail($sformatf("read of 0x%03h not accepted", address));
      end
    end while (!handshake);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    finish_read(delay, data);
  endtask

  // A read whose data is sampled at aclk edge sample_edge (the edge at which rvalid rises)
  task automatic axi_read_at(input int sample_edge, input logic [11:0] address,
                             output logic [31:0] data);
    read_acquire();
    timed_read(sample_edge, address, data);
    read_busy = 1'b0;
  endtask

  // The same on a read channel the caller holds
  task automatic timed_read(input int sample_edge, input logic [11:0] address,
                            output logic [31:0] data);
    align_ready(1'b0, sample_edge - 4);
    wait_edge(sample_edge - 4);
    if (!s_axi_arready) begin
      fail($sformatf("slave not ready for the timed read of 0x%03h", address));
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    axi_slot();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    finish_read(0, data);
    if (last_read_edge != sample_edge) begin
      fail("timed read sampled at the wrong edge");
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     data, expected, mask));
    end
  endtask

  task automatic check_configuration();
    foreach (shadow[address]) begin
      read_expect(address, config_mask(address), shadow[address]);
    end
  endtask

  // Status after rst_n and the configuration from the shadow
  task automatic check_reset_values();
    logic [11:0] unlisted [6] = '{12'h02C, 12'h03C, 12'h05C, 12'h100, 12'h480, 12'hFFC};
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    check_configuration();
    read_expect(ADDR_STATUS, 32'h0000_001F, 32'h0);
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);
    read_expect(ADDR_EST_PHASE, 32'hFFFF_FFFF, 32'h0);
    read_expect(ADDR_EST_FREQ, 32'h00FF_FFFF, 32'h0);
    read_expect(ADDR_EST_POS, 32'h00FF_FFFF, 32'h0);
    read_expect(ADDR_LOOP_FREQ, 32'h00FF_FFFF, 32'h0);
    read_expect(ADDR_TRACK_ID, 32'h000F_FFFF, 32'h0);
    foreach (unlisted[i]) begin
      read_expect(unlisted[i], 32'hFFFF_FFFF, 32'h0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files

  typedef struct {
    int edge_rel;
    int lane;
    int value;
  } det_item_t;

  typedef enum int {
    EV_TRACKING,
    EV_TRACKING_FALL,
    EV_SYNC,
    EV_SAM,
    EV_TRACK,
    EV_BURST
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int edge_rel;
    int lane;
    int index;
    logic [19:0] id;
    logic [15:0] magnitude;
    logic [15:0] phase;
  } event_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int edge_rel;
  } write_t;

  typedef struct {
    bit present;
    logic [15:0] phi1;
    logic [15:0] phi2;
    logic [23:0] frequency;
    logic [23:0] position;
  } estimate_t;

  typedef struct {
    int load;
    int wake;
    logic [15:0] phi1;
    logic [15:0] phi2;
  } wake_alt_t;

  typedef struct {
    int rel;
    logic [4:0] code;
  } status_line_t;

  string case_name = "";
  string case_dir = "tests/cases/";
  logic [17:0] stimulus [$];
  write_t program_writes [$];
  write_t timed_writes [$];
  det_item_t det_expected [$];
  event_t events_expected [$];
  estimate_t estimates [$];
  wake_alt_t wake_alts [$];
  status_line_t status_lines [$];
  bit expect_clamp;
  bit expect_conflict;

  function automatic string event_name(input event_kind_t kind);
    case (kind)
      EV_TRACKING: return "TRACKING";
      EV_TRACKING_FALL: return "TRACKING_FALL";
      EV_SYNC: return "SYNC";
      EV_SAM: return "SAM";
      EV_TRACK: return "TRACK";
      default: return "BURST";
    endcase
  endfunction

  function automatic string describe(input event_t item);
    case (item.kind)
      EV_SYNC: return $sformatf("SYNC at edge %0d lane %0d", item.edge_rel, item.lane);
      EV_TRACK: return $sformatf("TRACK at edge %0d id 0x%05h", item.edge_rel, item.id);
      EV_BURST: return $sformatf("BURST at edge %0d index %0d mag 0x%04h phase 0x%04h",
                                 item.edge_rel, item.index, item.magnitude, item.phase);
      default: return $sformatf("%s at edge %0d", event_name(item.kind), item.edge_rel);
    endcase
  endfunction

  // Opens a case file; a missing file fails the run unless it is optional
  function automatic int open_case_file(input string name, input string file, input bit optional);
    int fd;
    fd = $fopen({case_dir, name, "/", file}, "r");
    if (fd == 0 && !optional) begin
      fail($sformatf("case file %s%s/%s is missing", case_dir, name, file));
    end
    return fd;
  endfunction

  function automatic bit skip_line(input string line);
    return line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r";
  endfunction

  function automatic void load_case(input string name);
    int fd;
    int count;
    int loads;
    string line;
    string word;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int e;

    case_name = name;
    stimulus.delete();
    program_writes.delete();
    timed_writes.delete();
    det_expected.delete();
    events_expected.delete();
    estimates.delete();
    wake_alts.delete();
    status_lines.delete();
    expect_clamp = 1'b0;
    expect_conflict = 1'b0;

    // Configuration written before cycle 0
    fd = open_case_file(name, "program.txt", 1'b0);
    while ($fgets(line, fd) > 0) begin
      if (skip_line(line)) continue;
      count = $sscanf(line, "%s %h %h", word, a, b);
      if (count != 3 || word != "W") begin
        fail($sformatf("bad line in program.txt: %s", line));
      end
      program_writes.push_back('{address: a[11:0], data: b, edge_rel: -1});
    end
    $fclose(fd);

    // One line per cycle
    fd = open_case_file(name, "stimulus.txt", 1'b0);
    while ($fgets(line, fd) > 0) begin
      if (skip_line(line)) continue;
      count = $sscanf(line, "%h %h %d %d", a, b, c, d);
      if (count != 4 || c > 1 || d > 1) begin
        fail($sformatf("bad line in stimulus.txt: %s", line));
      end
      stimulus.push_back({a[7:0], b[7:0], c[0], d[0]});
    end
    $fclose(fd);
    if (stimulus.size() == 0) begin
      fail("stimulus.txt is empty");
    end

    fd = open_case_file(name, "expected_det.txt", 1'b0);
    while ($fgets(line, fd) > 0) begin
      if (skip_line(line)) continue;
      count = $sscanf(line, "%d %d %d", e, a, b);
      if (count != 3 || a > 1) begin
        fail($sformatf("bad line in expected_det.txt: %s", line));
      end
      det_expected.push_back('{edge_rel: e, lane: int'(a), value: int'($signed(b))});
    end
    $fclose(fd);

    fd = open_case_file(name, "expected_events.txt", 1'b0);
    loads = 0;
    while ($fgets(line, fd) > 0) begin
      event_t item;
      int lane;
      if (skip_line(line)) continue;
      void'($sscanf(line, "%s", word));
      item = '{kind: EV_TRACKING, edge_rel: 0, lane: 0, index: 0, id: '0, magnitude: '0,
               phase: '0};
      count = 0;
      case (word)
        "TRACKING": begin
          count = $sscanf(line, "%s %d", word, e) == 2;
          item.kind = EV_TRACKING;
          loads++;
          estimates.push_back('{present: 1'b0, phi1: '0, phi2: '0, frequency: '0, position: '0});
        end
        "TRACKING_FALL": begin
          count = $sscanf(line, "%s %d", word, e) == 2;
          item.kind = EV_TRACKING_FALL;
        end
        "SYNC": begin
          count = $sscanf(line, "%s %d %d", word, e, lane) == 3;
          item.lane = lane;
          item.kind = EV_SYNC;
        end
        "SAM": begin
          count = $sscanf(line, "%s %d", word, e) == 2;
          item.kind = EV_SAM;
        end
        "TRACK": begin
          count = $sscanf(line, "%s %d %h", word, e, a) == 3;
          item.id = a[19:0];
          item.kind = EV_TRACK;
        end
        "BURST": begin
          count = $sscanf(line, "%s %d %d %h %h", word, e, lane, a, b) == 5;
          item.index = lane;
          item.magnitude = a[15:0];
          item.phase = b[15:0];
          item.kind = EV_BURST;
        end
        "EST": begin
          if (loads == 0 || $sscanf(line, "%s %h %h %h %h", word, a, b, c, d) != 5) begin
            fail($sformatf("bad EST line in expected_events.txt: %s", line));
          end
          estimates[loads - 1] = '{present: 1'b1, phi1: a[15:0], phi2: b[15:0],
                                   frequency: c[23:0], position: d[23:0]};
          continue;
        end
        "WAKE_ALT": begin
          if (loads == 0 || $sscanf(line, "%s %d %h %h", word, e, a, b) != 4) begin
            fail($sformatf("bad WAKE_ALT line in expected_events.txt: %s", line));
          end
          wake_alts.push_back('{load: loads - 1, wake: e, phi1: a[15:0], phi2: b[15:0]});
          continue;
        end
        "STATUS": begin
          if ($sscanf(line, "%s %d %h", word, e, a) != 3) begin
            fail($sformatf("bad STATUS line in expected_events.txt: %s", line));
          end
          status_lines.push_back('{rel: e, code: a[4:0]});
          continue;
        end
        "CLAMP": begin
          expect_clamp = 1'b1;
          continue;
        end
        "CONFLICT": begin
          expect_conflict = 1'b1;
          continue;
        end
        default: begin
          fail($sformatf("unknown line in expected_events.txt: %s", line));
        end
      endcase
      if (count == 0) begin
        fail($sformatf("bad line in expected_events.txt: %s", line));
      end
      item.edge_rel = e;
      events_expected.push_back(item);
    end
    $fclose(fd);
    foreach (estimates[i]) begin
      if (!estimates[i].present) begin
        fail($sformatf("expected_events.txt has no EST line for load %0d", i));
      end
    end

    // Writes during the case, each performed by the aclk edge at its stimulus edge
    fd = open_case_file(name, "timed_writes.txt", 1'b1);
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        if (skip_line(line)) continue;
        count = $sscanf(line, "%d %h %h", e, a, b);
        if (count != 3 || e % 2 != 0 || e < 0) begin
          fail($sformatf("bad line in timed_writes.txt: %s", line));
        end
        timed_writes.push_back('{address: a[11:0], data: b, edge_rel: e});
      end
      $fclose(fd);
    end
  endfunction

  function automatic int first_event_edge(input event_kind_t kind);
    foreach (events_expected[i]) begin
      if (events_expected[i].kind == kind) begin
        return events_expected[i].edge_rel;
      end
    end
    return -1;
  endfunction

  function automatic int first_gate_line();
    foreach (stimulus[k]) begin
      if (stimulus[k][1:0] != 2'b00) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit has_event(input event_kind_t kind);
    return first_event_edge(kind) >= 0;
  endfunction

  // The gate served at stimulus line k: the one that is high, else the one that rose first,
  // and the servo gate on a tie
  function automatic bit servo_served_at(input int k);
    int read_rise;
    int servo_rise;
    if (stimulus[k][1] != stimulus[k][0]) begin
      return stimulus[k][0];
    end
    read_rise = k;
    while (read_rise > 0 && stimulus[read_rise - 1][1]) begin
      read_rise--;
    end
    servo_rise = k;
    while (servo_rise > 0 && stimulus[servo_rise - 1][0]) begin
      servo_rise--;
    end
    return servo_rise <= read_rise;
  endfunction

  // ACQ.skip as the clk logic sees it at edge rel: a write performed at aclk edge W reaches it at
  // edge W + 1
  function automatic int skip_at(input int rel);
    int skip;
    skip = int'(RESET_SKIP);
    foreach (program_writes[i]) begin
      if (program_writes[i].address == ADDR_ACQ) begin
        skip = int'(program_writes[i].data[7:0]);
      end
    end
    foreach (timed_writes[i]) begin
      if (timed_writes[i].address == ADDR_ACQ && timed_writes[i].edge_rel + 1 <= rel) begin
        skip = int'(timed_writes[i].data[7:0]);
      end
    end
    return skip;
  endfunction

  // ACQ.skip of the gate that loads at edge load. The gate takes it at its edge 2, so the skip s
  // must be the one seen at load - 85 - s + 2. A gate that rose in a drain wakes late, so the
  // earliest wake that fits is taken, and never one before the served gate was high.
  function automatic int gate_skip(input int load);
    bit servo;
    int high_from;
    servo = servo_served_at(load - 1);
    high_from = load - 1;
    while (high_from > 0 && stimulus[high_from - 1][servo ? 0 : 1]) begin
      high_from--;
    end
    for (int skip = 255; skip >= 0; skip--) begin
      if (load - LOAD_AFTER_GATE_EDGES - skip >= high_from
          && skip_at(load - LOAD_AFTER_GATE_EDGES - skip + 2) == skip) begin
        return skip;
      end
    end
    fail($sformatf("no skip of case %s fits the load at edge %0d", case_name, load));
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor, at every falling clk edge

  bit monitor_on = 1'b0;
  bit generic_on = 1'b0;
  bit zero_check = 1'b0;
  bit quiet_check = 1'b0;
  bit running_check = 1'b0;
  bit prev_valid = 1'b0;

  logic [9:0]  prev_det_sample0;
  logic [9:0]  prev_det_sample1;
  logic        prev_tracking;
  logic        prev_sync_found;
  logic        prev_sync_lane;
  logic        prev_sam_found;
  logic [19:0] prev_track_id;
  logic        prev_track_valid;
  logic [33:0] prev_burst;
  logic        prev_burst_valid;

  // Playback state
  int  base = 0;
  bit  case_on = 1'b0;
  bit  playing = 1'b0;
  int  background_tasks = 0;
  int  check_limit = 0;
  int  gate_low_from = 0;
  int  last_line = 0;
  int  first_line = 0;
  logic [1:0] gates_held = 2'b00;
  det_item_t det_queue [$];
  event_t event_queue [$];
  int  load_count = 0;
  int  fall_count = 0;
  int  estimate_pending [$];
  int  rise_edges [$];
  int  first_fall_rel = -1;
  int  measured_wake = -1;
  longint timed_samples = 0;
  longint timed_cycles = 0;
  int  det_checked = 0;
  int  events_checked = 0;
  int  estimates_checked = 0;

  // STATUS reads at set edges of each gate: the edge whose registers are read, the value
  // expected and the state it names
  typedef struct {
    int rel;
    logic [4:0] expected;
    string phase;
  } status_read_t;

  bit  status_checks = 1'b0;
  bit  status_claim = 1'b0;
  int  status_checked = 0;
  status_read_t status_plan [$];

  // Drain bounds, from the edge at which both gates are first sampled low
  logic [1:0] gates_before = 2'b00;
  bit  draining = 1'b0;
  int  gate_low_edge = 0;

  always @(posedge clk) begin
    if ({fmt_read_gate, fmt_servo_gate} == 2'b00 && gates_before != 2'b00) begin
      draining = 1'b1;
      gate_low_edge = edge_count;
    end
    gates_before = {fmt_read_gate, fmt_servo_gate};
  end

  function automatic logic [33:0] burst_fields();
    return {fmt_burst_mag, fmt_burst_phase, fmt_burst_index};
  endfunction

  function automatic logic [4:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  function automatic bit any_result();
    return fmt_sync_found || fmt_sam_found || fmt_track_valid || fmt_burst_valid;
  endfunction

  function automatic bit outputs_zero();
    return {det_sample0, det_sample1, det_valid0, det_valid1, fmt_tracking, fmt_sync_found,
            fmt_sync_lane, fmt_sam_found, fmt_track_id, fmt_track_valid, fmt_burst_mag,
            fmt_burst_phase, fmt_burst_index, fmt_burst_valid} == '0;
  endfunction

  function automatic void check_det(input int rel, input int lane, input logic [9:0] sample);
    det_item_t item;
    if (det_queue.size() == 0) begin
      fail($sformatf("unexpected det sample %0d on lane %0d at edge %0d", $signed(sample), lane,
                     rel));
    end
    item = det_queue.pop_front();
    if (item.edge_rel != rel || item.lane != lane || item.value != int'($signed(sample))) begin
      fail($sformatf("det sample %0d on lane %0d at edge %0d, expected %0d on lane %0d at edge %0d",
                     $signed(sample), lane, rel, item.value, item.lane, item.edge_rel));
    end
    det_checked++;
  endfunction

  function automatic bit same_event(input event_t a, input event_t b);
    return a.kind == b.kind && a.edge_rel == b.edge_rel && a.lane == b.lane && a.index == b.index
           && a.id == b.id && a.magnitude == b.magnitude && a.phase == b.phase;
  endfunction

  function automatic void compare_events(input int rel, input event_t observed [$]);
    event_t due [$];
    while (event_queue.size() > 0 && event_queue[0].edge_rel <= rel) begin
      if (event_queue[0].edge_rel < rel) begin
        fail($sformatf("missing %s", describe(event_queue[0])));
      end
      due.push_back(event_queue.pop_front());
    end
    foreach (observed[i]) begin
      int found;
      found = -1;
      foreach (due[j]) begin
        if (found < 0 && due[j].kind == observed[i].kind) begin
          found = j;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected %s", describe(observed[i])));
      end
      if (!same_event(due[found], observed[i])) begin
        fail($sformatf("%s, expected %s", describe(observed[i]), describe(due[found])));
      end
      due.delete(found);
      events_checked++;
    end
    if (due.size() > 0) begin
      fail($sformatf("missing %s", describe(due[0])));
    end
  endfunction

  function automatic void compare_case(input int rel);
    event_t observed [$];
    event_t item;

    if (rel > check_limit) begin
      return;
    end

    // Timed samples
    if (det_queue.size() > 0 && det_queue[0].edge_rel < rel) begin
      fail($sformatf("missing det sample %0d on lane %0d at edge %0d", det_queue[0].value,
                     det_queue[0].lane, det_queue[0].edge_rel));
    end
    if (det_valid0) begin
      check_det(rel, 0, det_sample0);
    end
    if (det_valid1) begin
      check_det(rel, 1, det_sample1);
    end

    // Events at this edge
    item = '{kind: EV_TRACKING, edge_rel: rel, lane: 0, index: 0, id: '0, magnitude: '0,
             phase: '0};
    if (fmt_tracking && !prev_tracking) begin
      item.kind = EV_TRACKING;
      observed.push_back(item);
    end
    if (!fmt_tracking && prev_tracking) begin
      item.kind = EV_TRACKING_FALL;
      observed.push_back(item);
    end
    if (fmt_sync_found) begin
      item.kind = EV_SYNC;
      item.lane = int'(fmt_sync_lane);
      observed.push_back(item);
      item.lane = 0;
    end
    if (fmt_sam_found) begin
      item.kind = EV_SAM;
      observed.push_back(item);
    end
    if (fmt_track_valid) begin
      item.kind = EV_TRACK;
      item.id = fmt_track_id;
      observed.push_back(item);
      item.id = '0;
    end
    if (fmt_burst_valid) begin
      item.kind = EV_BURST;
      item.index = int'(fmt_burst_index);
      item.magnitude = fmt_burst_mag;
      item.phase = fmt_burst_phase;
      observed.push_back(item);
    end
    compare_events(rel, observed);
  endfunction

  function automatic void monitor_step();
    int edge_number;
    int rel;
    edge_number = edge_count;
    rel = edge_count - base;

    if (generic_on) begin
      if ($isunknown({det_sample0, det_sample1, det_valid0, det_valid1, fmt_tracking,
                      fmt_sync_found, fmt_sync_lane, fmt_sam_found, fmt_track_id,
                      fmt_track_valid, burst_fields(), fmt_burst_valid, axi_outputs()})) begin
        fail("unknown value on an output");
      end
      if (det_valid1 && !det_valid0) begin
        fail("det_valid1 without det_valid0");
      end
      if (prev_valid) begin
        if (!det_valid0 && det_sample0 != prev_det_sample0) begin
          fail("det_sample0 changed without det_valid0");
        end
        if (!det_valid1 && det_sample1 != prev_det_sample1) begin
          fail("det_sample1 changed without det_valid1");
        end
        if (!fmt_sync_found && fmt_sync_lane != prev_sync_lane) begin
          fail("fmt_sync_lane changed without fmt_sync_found");
        end
        if (!fmt_track_valid && fmt_track_id != prev_track_id) begin
          fail("fmt_track_id changed without fmt_track_valid");
        end
        if (!fmt_burst_valid && burst_fields() != prev_burst) begin
          fail("burst result changed without fmt_burst_valid");
        end
        if ((fmt_sync_found && prev_sync_found) || (fmt_sam_found && prev_sam_found)
            || (fmt_track_valid && prev_track_valid) || (fmt_burst_valid && prev_burst_valid)) begin
          fail("result pulse longer than one cycle");
        end
      end

      // Nothing leaves later than the drain bounds after the gate falls
      if (fmt_tracking && !prev_tracking) begin
        draining = 1'b0;
      end
      if (draining && det_valid0 && edge_number > gate_low_edge + DET_DRAIN_EDGES) begin
        fail($sformatf("det sample %0d edges after the gates were sampled low",
                       edge_number - gate_low_edge));
      end
      if (draining && any_result() && edge_number > gate_low_edge + RESULT_DRAIN_EDGES) begin
        fail($sformatf("result pulse %0d edges after the gates were sampled low",
                       edge_number - gate_low_edge));
      end
    end

    if (zero_check && !outputs_zero()) begin
      fail("output not zero after rst_n");
    end
    if (quiet_check) begin
      if (det_valid0 || det_valid1 || fmt_tracking || any_result()) begin
        fail("output activity in idle");
      end
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI response on a quiet bus");
      end
    end
    if (running_check && !(fmt_tracking && det_valid0)) begin
      fail("clk domain stopped tracking during aresetn");
    end

    if (case_on) begin
      compare_case(rel);

      // Loads and the sustained rate of the first tracking interval
      if (fmt_tracking && !prev_tracking && rel <= check_limit) begin
        estimate_pending.push_back(load_count);
        rise_edges.push_back(rel);
        load_count++;
      end
      if (!fmt_tracking && prev_tracking) begin
        fall_count++;
        if (first_fall_rel < 0) begin
          first_fall_rel = rel;
        end
      end
      if (rise_edges.size() > 0 && rel >= rise_edges[0] + DET_LATENCY_EDGES
          && (first_fall_rel < 0 || rel < first_fall_rel + DET_LATENCY_EDGES)
          && rel < stimulus.size()) begin
        timed_cycles++;
        timed_samples += det_valid0 + det_valid1;
      end
    end

    prev_det_sample0 = det_sample0;
    prev_det_sample1 = det_sample1;
    prev_tracking = fmt_tracking;
    prev_sync_found = fmt_sync_found;
    prev_sync_lane = fmt_sync_lane;
    prev_sam_found = fmt_sam_found;
    prev_track_id = fmt_track_id;
    prev_track_valid = fmt_track_valid;
    prev_burst = burst_fields();
    prev_burst_valid = fmt_burst_valid;
    prev_valid = generic_on;
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      monitor_step();
    end
  end

  // ---------------------------------------------------------------------------
  // Playback of a case

  // A gate in gates_held is left to the run that holds it
  function automatic void drive_gates(input logic read_gate, input logic servo_gate);
    if (!gates_held[1]) begin
      fmt_read_gate = read_gate;
    end
    if (!gates_held[0]) begin
      fmt_servo_gate = servo_gate;
    end
  endfunction

  function automatic void drive_line(input int k);
    logic [17:0] line;
    line = (k >= 0 && k < stimulus.size()) ? stimulus[k] : 18'd0;
    adc_sample0 = line[17:10];
    adc_sample1 = line[9:2];
    drive_gates(k < gate_low_from ? line[1] : 1'b0, k < gate_low_from ? line[0] : 1'b0);
  endfunction

  task automatic drive_stimulus();
    for (int k = first_line + 1; k <= last_line; k++) begin
      @(negedge clk);
      drive_line(k);
    end
    @(negedge clk);
    adc_sample0 = '0;
    adc_sample1 = '0;
    drive_gates(1'b0, 1'b0);
    @(negedge clk);
    playing = 1'b0;
  endtask

  task automatic apply_program();
    foreach (program_writes[i]) begin
      axi_write(program_writes[i].address, program_writes[i].data, 4'hF, i % 3);
    end
    foreach (program_writes[i]) begin
      logic [11:0] address;
      address = program_writes[i].address;
      read_expect(address, config_mask(address), shadow.exists(address) ? shadow[address] : '0);
    end
  endtask

  // An untimed read that gives way to a timed STATUS read
  task automatic yielding_read(input logic [11:0] address, output logic [31:0] data);
    while (status_claim) begin
      @(negedge clk);
    end
    axi_read(address, data);
  endtask

  // Reads the estimate after every load and compares it with the EST line
  task automatic estimate_reader();
    logic [31:0] phase;
    logic [31:0] frequency;
    logic [31:0] position;
    logic [31:0] loop_frequency;
    logic [31:0] status;
    int load;
    int falls;
    int rise;
    while (playing || estimate_pending.size() > 0) begin
      if (estimate_pending.size() == 0) begin
        @(negedge clk);
        continue;
      end
      load = estimate_pending.pop_front();
      rise = rise_edges[load];
      falls = fall_count;
      yielding_read(ADDR_EST_PHASE, phase);
      yielding_read(ADDR_EST_FREQ, frequency);
      yielding_read(ADDR_EST_POS, position);
      yielding_read(ADDR_LOOP_FREQ, loop_frequency);
      yielding_read(ADDR_STATUS, status);
      if (load >= estimates.size()) begin
        fail($sformatf("load %0d at edge %0d has no EST line", load, rise));
      end

      // Wake seen in the estimate
      foreach (wake_alts[i]) begin
        if (wake_alts[i].load == load && {wake_alts[i].phi2, wake_alts[i].phi1} == phase) begin
          if (load == 0) begin
            measured_wake = wake_alts[i].wake;
          end
        end
      end

      if (phase != {estimates[load].phi2, estimates[load].phi1}
          || frequency[23:0] != estimates[load].frequency
          || position[23:0] != estimates[load].position) begin
        fail($sformatf("estimate of load %0d reads %04h %04h %06h %06h, expected %04h %04h %06h %06h",
                       load, phase[15:0], phase[31:16], frequency[23:0], position[23:0],
                       estimates[load].phi1, estimates[load].phi2, estimates[load].frequency,
                       estimates[load].position));
      end

      estimates_checked++;

      // Frequency register inside the bounds, and the state while the gate lasts
      if ($signed(loop_frequency[23:0]) < $signed(shadow[ADDR_FREQ_MIN][23:0])
          || $signed(loop_frequency[23:0]) > $signed(shadow[ADDR_FREQ_MAX][23:0])) begin
        fail($sformatf("LOOP_FREQ 0x%06h outside the bounds", loop_frequency[23:0]));
      end
      if (falls == fall_count && fmt_tracking
          && status[4:0] != {servo_served_at(rise - 1), 1'b1, STATE_TRACK}) begin
        fail($sformatf("STATUS 0x%02h while tracking", status[4:0]));
      end
    end
    background_tasks--;
  endtask

  // Only reads whose data is sampled at an aclk edge inside the playback
  function automatic void plan_add(input int rel, input bit servo, input logic [2:0] state,
                                   input string phase);
    status_read_t item;
    if ((base + rel + 1) % 2 == 0 && rel >= STATUS_FIRST_EDGE && rel + 1 <= check_limit) begin
      item = '{rel: rel, expected: {servo, 1'b0, state}, phase: phase};
      status_plan.push_back(item);
    end
  endfunction

  // Wake, acquire and estimate before every load, and drain after every fall of tracking.
  // Reads closer than the bus can place them are left out, and every code must be read once.
  function automatic void plan_status_reads();
    status_read_t wanted [$];
    int load;
    int last;
    bit servo;
    bit seen [string];
    bit kept;
    status_plan.delete();
    load = -1;
    foreach (events_expected[i]) begin
      if (events_expected[i].kind == EV_TRACKING) begin
        load = events_expected[i].edge_rel;
        servo = servo_served_at(load - 1);
        plan_add(load - LOAD_AFTER_GATE_EDGES - gate_skip(load) + 1, servo, STATE_WAKE, "wake");
        plan_add(load - ACQUIRE_BEFORE_LOAD_EDGES, servo, STATE_ACQUIRE, "acquire");
        plan_add(load - ACQUIRE_BEFORE_LOAD_EDGES - 1, servo, STATE_ACQUIRE, "acquire");
        plan_add(load - ESTIMATE_BEFORE_LOAD_EDGES, servo, STATE_ESTIMATE, "estimate");
        plan_add(load - ESTIMATE_BEFORE_LOAD_EDGES - 1, servo, STATE_ESTIMATE, "estimate");
      end
      if (events_expected[i].kind == EV_TRACKING_FALL && load >= 0) begin
        plan_add(events_expected[i].edge_rel, servo, STATE_DRAIN, "drain");
        plan_add(events_expected[i].edge_rel + 1, servo, STATE_DRAIN, "drain");
      end
    end
    foreach (status_lines[i]) begin
      plan_add(status_lines[i].rel, status_lines[i].code[4], status_lines[i].code[2:0],
               "ignored gate");
    end
    wanted = status_plan;
    wanted.sort(item) with (item.rel);
    status_plan.delete();
    last = -STATUS_SPACING_EDGES;
    foreach (wanted[i]) begin
      if (wanted[i].rel - last >= STATUS_SPACING_EDGES) begin
        status_plan.push_back(wanted[i]);
        last = wanted[i].rel;
        seen[wanted[i].phase] = 1'b1;
      end
    end
    if (!(seen.exists("wake") && seen.exists("acquire") && seen.exists("estimate")
          && seen.exists("drain"))) begin
      fail($sformatf("case %s allows no STATUS read in wake, acquire, estimate or drain",
                     case_name));
    end

    // Every read that the case gives is made
    foreach (status_lines[i]) begin
      kept = 1'b0;
      foreach (status_plan[j]) begin
        if (status_plan[j].rel == status_lines[i].rel
            && status_plan[j].phase == "ignored gate") begin
          kept = 1'b1;
        end
      end
      if (!kept) begin
        fail($sformatf("STATUS line for edge %0d of case %s cannot be read", status_lines[i].rel,
                       case_name));
      end
    end
  endfunction

  // Each read returns the registers after edge rel, so its data is sampled at edge rel + 1
  task automatic status_checker();
    logic [31:0] data;
    foreach (status_plan[i]) begin
      wait_edge(base + status_plan[i].rel + 1 - STATUS_LEAD_EDGES);
      status_claim = 1'b1;
      axi_read_at(base + status_plan[i].rel + 1, ADDR_STATUS, data);
      status_claim = 1'b0;
      if (data[4:0] != status_plan[i].expected) begin
        fail($sformatf("STATUS 0x%02h after edge %0d, expected 0x%02h (%s)", data[4:0],
                       status_plan[i].rel, status_plan[i].expected, status_plan[i].phase));
      end
      status_checked++;
    end
    background_tasks--;
  endtask

  task automatic timed_writer();
    foreach (timed_writes[i]) begin
      axi_write_at(base + timed_writes[i].edge_rel, timed_writes[i].address,
                   timed_writes[i].data, 4'hF);
    end
    background_tasks--;
  endtask

  // Starts a playback at an edge of the given parity. Both gates are held low from line
  // gate_cut on and the playback stops after line stop, where -1 means the end of the case.
  task automatic start_case(input bit program_it, input int parity, input bit compare,
                            input int gate_cut, input int stop);
    start_case_at(program_it, parity, compare, gate_cut, stop, -1, 0);
  endtask

  // The same, with line 0 at edge at_base unless that is -1, and the first line_from lines left
  // out
  task automatic start_case_at(input bit program_it, input int parity, input bit compare,
                               input int gate_cut, input int stop, input int at_base,
                               input int line_from);
    if (program_it) begin
      apply_program();
    end
    while (playing || background_tasks > 0) begin
      @(negedge clk);
    end
    det_queue = det_expected;
    event_queue = events_expected;
    estimate_pending.delete();
    rise_edges.delete();
    load_count = 0;
    fall_count = 0;
    first_fall_rel = -1;
    det_checked = 0;
    events_checked = 0;
    estimates_checked = 0;
    status_checked = 0;
    timed_samples = 0;
    timed_cycles = 0;
    gate_low_from = gate_cut >= 0 ? gate_cut : stimulus.size() + TAIL_EDGES;
    last_line = stop >= 0 ? stop : stimulus.size() + TAIL_EDGES - 1;
    check_limit = gate_cut >= 0 ? gate_cut : last_line;
    first_line = line_from;

    if (at_base >= 0) begin
      if (edge_count >= at_base + line_from) begin
        fail($sformatf("playback due at edge %0d starts late", at_base + line_from));
      end
      wait_edge(at_base + line_from - 1);
      base = at_base;
    end else begin
      do begin
        @(negedge clk);
      end while ((edge_count + 1) % 2 != parity);
      base = edge_count + 1;
    end
    drive_line(line_from);
    playing = 1'b1;
    case_on = compare;
    background_tasks += 2;
    fork
      drive_stimulus();
      estimate_reader();
      timed_writer();
    join_none
    if (status_checks) begin
      plan_status_reads();
      background_tasks++;
      fork
        status_checker();
      join_none
    end
    @(negedge clk);
  endtask

  // Waits for the end of the playback and checks that nothing expected is left
  task automatic finish_case(input bit final_checks);
    logic [31:0] data;
    while (playing || background_tasks > 0) begin
      @(negedge clk);
    end
    case_on = 1'b0;
    $display("case %s at edge %0d: %0d det samples, %0d events, %0d estimates and %0d status %s",
             case_name, base, det_checked, events_checked, estimates_checked, status_checked,
             "reads matched");
    if (status_checks && status_checked != status_plan.size()) begin
      fail($sformatf("%0d of %0d status reads made", status_checked, status_plan.size()));
    end
    if (!final_checks) begin
      return;
    end
    foreach (det_queue[i]) begin
      if (det_queue[i].edge_rel <= check_limit) begin
        fail($sformatf("missing det sample %0d on lane %0d at edge %0d", det_queue[i].value,
                       det_queue[i].lane, det_queue[i].edge_rel));
      end
    end
    foreach (event_queue[i]) begin
      if (event_queue[i].edge_rel <= check_limit) begin
        fail($sformatf("missing %s", describe(event_queue[i])));
      end
    end
    if (load_count != estimates.size()) begin
      fail($sformatf("%0d loads seen, %0d expected", load_count, estimates.size()));
    end

    // Sticky bits set exactly by what the case holds
    axi_read(ADDR_STICKY, data);
    expect_equal("STICKY", data[5:0], {expect_conflict, expect_clamp, has_event(EV_BURST),
                                       has_event(EV_TRACK), has_event(EV_SAM), has_event(EV_SYNC)});
    for (int i = events_expected.size() - 1; i >= 0; i--) begin
      if (events_expected[i].kind == EV_TRACK) begin
        read_expect(ADDR_TRACK_ID, 32'h000F_FFFF, {12'd0, events_expected[i].id});
        break;
      end
    end
    read_expect(ADDR_STATUS, 32'h0000_000F, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic power_on_reset();
    int slots;
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_edge(24);
    rst_n = 1'b1;
    aresetn = 1'b1;
    slots = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      axi_slot();
      slots++;
      if (slots > AXI_TIMEOUT_SLOTS) begin
        fail("AXI port not ready after the power-on reset");
      end
    end
    axi_slot();
    if (!outputs_zero()) begin
      fail("output not zero after rst_n");
    end
    shadow_reset();
    axi_check_enable = 1'b1;
    monitor_on = 1'b1;
    generic_on = 1'b1;
  endtask

  // Ready outputs while rst_n holds the port: low after every aclk edge from guard_low_from and
  // before guard_high_from, so no handshake completes from the aclk edge after guard_low_from
  // to guard_high_from. Values are taken before the edge, as the slave's flops see them.
  int guard_low_from = -1;
  int guard_high_from = -1;

  always @(posedge aclk) begin
    int launched;
    launched = edge_count - 2;
    if (guard_low_from >= 0 && launched >= guard_low_from && launched < guard_high_from
        && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("ready outputs %b%b%b (aw, w, ar) after aclk edge %0d, valids %b%b%b, %s",
                     s_axi_awready, s_axi_wready, s_axi_arready, launched, s_axi_awvalid,
                     s_axi_wvalid, s_axi_arvalid, "while rst_n held the port"));
    end
  end

  // Back-to-back STATUS reads that carry on through rst_n; each result is judged by the edge
  // that sampled it
  bit stream_on = 1'b0;
  int stream_low_edge = 0;
  int stream_first_low = 0;
  int stream_ready_edge = 0;
  int stream_first_after = -1;
  int stream_wake_edge = -1;
  bit stream_wake_servo = 1'b0;
  logic [4:0] stream_before;

  // STATUS after clk edge e once the reset has ended, with a gate first sampled high at
  // stream_wake_edge if that is not -1
  function automatic logic [4:0] status_after_reset(input int e);
    if (stream_wake_edge < 0 || e <= stream_wake_edge) begin
      return 5'h00;
    end
    return {stream_wake_servo, 1'b0, e == stream_wake_edge + 1 ? STATE_WAKE : STATE_ACQUIRE};
  endfunction

  task automatic status_stream();
    logic [31:0] data;
    int accept_edge;
    int wait_from;
    bit handshake;
    read_acquire();

    // The last read that can be taken before the readies fall reads the state before the reset
    timed_read(stream_first_low + 2, ADDR_STATUS, data);
    if (data[4:0] != stream_before) begin
      fail($sformatf("STATUS 0x%02h read by the handshake at edge %0d, expected 0x%02h",
                     data[4:0], stream_first_low, stream_before));
    end

    while (stream_on) begin
      align_slot();
      s_axi_araddr = ADDR_STATUS;
      s_axi_arvalid = 1'b1;
      wait_from = edge_count > stream_ready_edge ? edge_count : stream_ready_edge;
      do begin
        handshake = s_axi_arready;
        axi_slot();
        if (edge_count > wait_from + 16 && !handshake) begin
          fail("arready did not rise after rst_n");
        end
      end while (!handshake);
      accept_edge = edge_count;
      s_axi_arvalid = 1'b0;
      s_axi_araddr = '0;
      if (accept_edge > stream_first_low && stream_first_after < 0
          && accept_edge != stream_ready_edge + 2) begin
        fail($sformatf("first read after rst_n accepted at edge %0d, not %0d", accept_edge,
                       stream_ready_edge + 2));
      end
      finish_read(0, data);

      // Data sampled before the clk registers were reset shows the gate as it was
      if (last_read_edge - 1 < stream_low_edge + RESET_TAKES_EDGES) begin
        if (data[4:0] != stream_before) begin
          fail($sformatf("STATUS 0x%02h sampled before the reset, expected 0x%02h", data[4:0],
                         stream_before));
        end
      end else if (last_read_edge - 1 < stream_ready_edge) begin
        fail($sformatf("read data sampled at edge %0d while the clk domain was in reset",
                       last_read_edge));
      end else begin
        if (data[4:0] != status_after_reset(last_read_edge - 1)) begin
          fail($sformatf("STATUS 0x%02h after edge %0d, %0d edges after rst_n, expected 0x%02h",
                         data[4:0], last_read_edge - 1, last_read_edge - 1 - stream_ready_edge,
                         status_after_reset(last_read_edge - 1)));
        end
        if (stream_first_after < 0) begin
          stream_first_after = accept_edge;
        end
      end
    end
    read_busy = 1'b0;
  endtask

  // A write whose valids are raised while the port refuses; it must be taken at accept_edge.
  // Unless raise_edge is -1, the write readies are first brought into the phase at which they
  // would rise at raise_edge, and the valids are raised there.
  task automatic held_write(input logic [11:0] address, input logic [31:0] data,
                            input int raise_edge, input int accept_edge);
    int taken_edge;
    write_acquire();
    if (raise_edge >= 0) begin
      align_ready(1'b1, raise_edge);
      wait_edge(raise_edge);
    end
    write_transfer(address, data, 4'hF, 0, 0, taken_edge);
    if (taken_edge != accept_edge) begin
      fail($sformatf("write held through a reset accepted at edge %0d, not %0d", taken_edge,
                     accept_edge));
    end
    write_busy = 1'b0;
  endtask

  // A point in mid-traffic: after the track ID with the bursts to come, at least 60 edges after
  // the load and 30 before the gate falls
  function automatic int traffic_point();
    int point;
    int load;
    int fall;
    load = first_event_edge(EV_TRACKING);
    fall = first_event_edge(EV_TRACKING_FALL);
    point = first_event_edge(EV_TRACK) + 6;
    if (point < load + 60) begin
      point = load + 60;
    end
    if (load < 0 || (fall >= 0 && point > fall - 30)) begin
      fail($sformatf("case %s has no tracking interval long enough for a reset", case_name));
    end
    return point;
  endfunction

  // What the gates do around rst_n. The served gate is held high through the reset and long
  // after it, or it falls once the registers are in reset and either the other gate rises during
  // the reset and stays high, or a new playback of the case has its gate first sampled high one
  // edge after the last reset edge.
  typedef enum int {
    GATE_HELD,
    GATE_RISES,
    GATE_AFTER
  } reset_gates_t;

  // rst_n low for width edges during tracking, with status reads back to back and a write held
  // from the first refused edge, at which its readies would otherwise rise. rst_n is first
  // sampled low at an aclk edge when on_aclk is set.
  task automatic rst_n_in_traffic(input int width, input bit on_aclk, input reset_gates_t gates);
    int mid;
    int low_edge;
    int last_low_edge;
    int ready_low_from;
    int ready_edge;
    int release_edge;
    int gate_line;
    bit served_servo;

    mid = traffic_point();
    if ((base + mid) % 2 != (on_aclk ? 0 : 1)) begin
      mid++;
    end
    wait_edge(base + first_event_edge(EV_TRACKING) + 2);
    while (estimate_pending.size() > 0 || read_busy) begin
      @(negedge clk);
    end

    // First sampled low at low_edge, last at last_low_edge. The ready outputs are low from the
    // first aclk edge after low_edge and next high at the first aclk edge at or after
    // last_low_edge + 12.
    low_edge = base + mid;
    last_low_edge = low_edge + width - 1;
    ready_low_from = low_edge + 1 + (low_edge + 1) % 2;
    ready_edge = last_low_edge + RESET_HOLDS_EDGES;
    ready_edge = ready_edge + ready_edge % 2;
    release_edge = last_low_edge + RESET_HOLDS_EDGES + HELD_AFTER_RESET_EDGES;
    gate_line = first_gate_line();
    served_servo = servo_served_at(mid - 1);
    if (edge_count > low_edge - 8) begin
      fail("mid-traffic point reached before the bus was free");
    end
    stream_low_edge = low_edge;
    stream_first_low = ready_low_from;
    stream_ready_edge = ready_edge;
    stream_before = {served_servo, 1'b1, STATE_TRACK};
    stream_wake_edge = -1;
    stream_first_after = -1;
    stream_on = 1'b1;
    fork
      status_stream();
      held_write(ADDR_SYNC_PATTERN, shadow[ADDR_SYNC_PATTERN], ready_low_from, ready_edge + 2);
    join_none

    // The case is compared up to the reset
    wait_edge(low_edge - 1);
    rst_n = 1'b0;
    check_limit = mid - 1;
    gate_low_from = mid + RESET_TAKES_EDGES;
    last_line = gates == GATE_AFTER ? mid + RESET_TAKES_EDGES : mid + 60;
    if (gates == GATE_HELD) begin
      gates_held = served_servo ? 2'b01 : 2'b10;
    end
    guard_low_from = ready_low_from;
    guard_high_from = ready_edge;
    fork
      begin
        wait_edge(low_edge + RESET_TAKES_EDGES);
        zero_check = 1'b1;
      end
    join_none
    @(negedge clk);
    generic_on = 1'b0;
    wait_edge(last_low_edge);
    rst_n = 1'b1;

    wait_edge(ready_low_from);
    case (gates)
      GATE_RISES: begin
        wait_edge(low_edge + RISE_IN_RESET_EDGES - 1);
        gates_held = served_servo ? 2'b10 : 2'b01;
        fmt_read_gate = served_servo;
        fmt_servo_gate = !served_servo;
      end
      GATE_AFTER: begin
        finish_case(1'b0);
        stream_wake_edge = last_low_edge + RESET_HOLDS_EDGES + 1;
        stream_wake_servo = servo_served_at(gate_line);
        start_case_at(1'b0, 0, 1'b1, -1, -1, stream_wake_edge - gate_line, gate_line - 2);
      end
      default: ;
    endcase

    // A held gate falls long after the reset; STATUS must read idle until then
    if (gates == GATE_HELD || gates == GATE_RISES) begin
      wait_edge(release_edge - 1);
      fmt_read_gate = 1'b0;
      fmt_servo_gate = 1'b0;
      gates_held = 2'b00;
      wait_edge(release_edge + 16);
    end else begin
      wait_edge(ready_edge + 12);
    end
    stream_on = 1'b0;
    while (write_busy || read_busy) begin
      @(negedge clk);
    end
    if (stream_first_after < 0) begin
      fail("no status read completed after rst_n");
    end
    guard_low_from = -1;

    // Status cleared, configuration kept
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);
    read_expect(ADDR_EST_PHASE, 32'hFFFF_FFFF, 32'h0);
    read_expect(ADDR_EST_FREQ, 32'h00FF_FFFF, 32'h0);
    read_expect(ADDR_EST_POS, 32'h00FF_FFFF, 32'h0);
    read_expect(ADDR_LOOP_FREQ, 32'h00FF_FFFF, 32'h0);
    read_expect(ADDR_TRACK_ID, 32'h000F_FFFF, 32'h0);
    if (gates != GATE_AFTER) begin
      check_configuration();
      finish_case(1'b0);
    end
    $display("rst_n sampled low at edges %0d to %0d (%s aclk edge), readies low from %0d to %0d",
             low_edge, last_low_edge, on_aclk ? "an" : "no", ready_low_from, ready_edge);
    zero_check = 1'b0;
    draining = 1'b0;
    prev_valid = 1'b0;
    generic_on = 1'b1;
  endtask

  // STICKY bits set before aresetn must read one after it
  function automatic void check_sticky_kept(input logic [5:0] sticky_before,
                                            input logic [5:0] sticky_after, input string clears,
                                            input string where);
    if ((sticky_after & sticky_before) != sticky_before) begin
      fail($sformatf("STICKY 0x%02h after aresetn %s, 0x%02h before it, with %s clears",
                     sticky_after, where, sticky_before, clears));
    end
  endfunction

  function automatic string clear_counts();
    return $sformatf("%0d %0d %0d %0d %0d %0d", sticky_clears[0], sticky_clears[1],
                     sticky_clears[2], sticky_clears[3], sticky_clears[4], sticky_clears[5]);
  endfunction

  // aresetn low for four aclk edges during tracking, while the clk domain carries on. The
  // sticky bits in sticky_set must be set before it and stay set.
  task automatic aresetn_in_traffic(input logic [5:0] sticky_set);
    int mid;
    int low_edge;
    int high_edge;
    logic [31:0] sticky_before;
    logic [31:0] sticky_after;
    string clears;

    mid = traffic_point();
    wait_edge(base + first_event_edge(EV_TRACKING) + 2);
    while (estimate_pending.size() > 0) begin
      @(negedge clk);
    end
    write_acquire();
    read_acquire();
    wait_edge(base + mid);
    read_transfer(ADDR_STICKY, 0, sticky_before);
    if ((sticky_before[5:0] & sticky_set) != sticky_set) begin
      fail($sformatf("STICKY 0x%02h before aresetn, expected 0x%02h set", sticky_before[5:0],
                     sticky_set));
    end
    clears = clear_counts();
    align_slot();

    // First sampled low at aclk edge low_edge, first sampled high at high_edge. The slave
    // refuses from the next aclk edge and is ready again one aclk edge after high_edge.
    low_edge = edge_count + 2;
    high_edge = low_edge + 8;
    aresetn = 1'b0;
    axi_check_flush = 1'b1;
    check_limit = low_edge - base;
    running_check = 1'b1;
    wait_edge(low_edge + 2);
    while (edge_count <= high_edge) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI port active while aresetn held it in reset");
      end
      if (edge_count == high_edge - 2) begin
        aresetn = 1'b1;
      end
      axi_slot();
    end
    axi_check_flush = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    shadow_reset();

    // Accesses held from inside the reset are taken at the first ready pulse
    fork
      held_write(ADDR_SAM_PATTERN, shadow[ADDR_SAM_PATTERN], -1, high_edge + 4);
    join_none
    read_expect(ADDR_STATUS, 32'h0000_000F, 32'h0000_000C);
    if (last_read_edge != high_edge + 6) begin
      fail($sformatf("first read after aresetn sampled at edge %0d, not %0d", last_read_edge,
                     high_edge + 6));
    end
    axi_read(ADDR_STICKY, sticky_after);
    check_sticky_kept(sticky_before[5:0], sticky_after[5:0], clears, "in traffic");
    wait_edge(high_edge + 16);
    running_check = 1'b0;
    check_configuration();
    finish_case(1'b0);
    $display("aresetn in traffic with clears %s: STICKY 0x%02h before, 0x%02h after", clears,
             sticky_before[5:0], sticky_after[5:0]);
  endtask

  task automatic aresetn_in_idle();
    align_slot();
    aresetn = 1'b0;
    axi_check_flush = 1'b1;
    repeat (4) axi_slot();
    aresetn = 1'b1;
    axi_slot();
    axi_check_flush = 1'b0;
    shadow_reset();
  endtask

  // Clears of every STICKY bit since the last aresetn brought to the given parity, at least one
  // for odd and two for even, by writes in idle
  task automatic set_clear_parity(input int parity);
    logic [31:0] mask;
    for (int round = 0; round < 3; round++) begin
      mask = '0;
      for (int b = 0; b < 6; b++) begin
        mask[b] = sticky_clears[b] < 2 - parity || sticky_clears[b] % 2 != parity;
      end
      if (mask != '0) begin
        axi_write(ADDR_STICKY, mask, 4'hF, 0);
      end
    end
    for (int b = 0; b < 6; b++) begin
      if (sticky_clears[b] % 2 != parity) begin
        fail($sformatf("clears of STICKY bit %0d not brought to parity %0d", b, parity));
      end
    end
  endtask

  // A one-edge tie of the gates, then the servo gate alone for five edges and its drain
  task automatic gate_tie();
    @(negedge clk);
    fmt_read_gate = 1'b1;
    fmt_servo_gate = 1'b1;
    @(negedge clk);
    fmt_read_gate = 1'b0;
    repeat (5) @(negedge clk);
    fmt_servo_gate = 1'b0;
    repeat (60) @(negedge clk);
  endtask

  // gate_conflict, sync_found and freq_clamp set by hardware in idle, with no clear between
  task automatic set_sticky_in_idle();
    int cut;
    int load_rel;
    gate_tie();
    load_case(READ_CASE);
    cut = first_event_edge(EV_SYNC) + 30;
    start_case(1'b1, 0, 1'b1, cut, cut + TAIL_EDGES);
    finish_case(1'b0);
    load_rel = first_event_edge(EV_TRACKING);
    axi_write(ADDR_FREQ_MAX, shadow[ADDR_FREQ_MIN], 4'hF, 0);
    start_case(1'b0, 0, 1'b0, load_rel, load_rel + TAIL_EDGES);
    finish_case(1'b0);
    axi_write(ADDR_FREQ_MAX, {8'd0, RESET_FREQ_MAX}, 4'hF, 0);
  endtask

  // Every sticky bit set by hardware, then aresetn alone in idle
  task automatic aresetn_keeps_sticky_in_idle(input int parity);
    logic [31:0] sticky_before;
    logic [31:0] sticky_after;
    string clears;
    set_clear_parity(parity);
    set_sticky_in_idle();
    load_case(SERVO_CASE);
    start_case(1'b1, 0, 1'b1, -1, -1);
    finish_case(1'b0);
    axi_read(ADDR_STICKY, sticky_before);
    expect_equal("STICKY before aresetn in idle", sticky_before[5:0], 6'h3F);
    clears = clear_counts();
    aresetn_in_idle();
    axi_read(ADDR_STICKY, sticky_after);
    check_sticky_kept(sticky_before[5:0], sticky_after[5:0], clears, "in idle");
    $display("aresetn in idle with clears %s: STICKY 0x%02h before, 0x%02h after", clears,
             sticky_before[5:0], sticky_after[5:0]);
    clear_in_idle();
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_plain(input string name, input bit need_timed_writes);
    load_case(name);
    if (need_timed_writes && timed_writes.size() == 0) begin
      fail($sformatf("case %s has no timed writes", name));
    end
    status_checks = 1'b1;
    start_case(1'b1, 0, 1'b1, -1, -1);
    finish_case(1'b1);
    status_checks = 1'b0;
  endtask

  // Writes while tracking, then writes around edge 2 of each gate, where the gate takes ACQ.skip
  // and the burst settings
  task automatic run_config();
    run_plain("config_during_gate", 1'b1);
    axi_write(ADDR_STICKY, 32'h0000_003F, 4'hF, 0);
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);
    run_plain("config_capture", 1'b1);
  endtask

  task automatic run_workload();
    int gate_line;
    int skip;
    int handoff;
    real rate;
    load_case("workload");
    status_checks = 1'b1;
    start_case(1'b1, 0, 1'b1, -1, -1);
    finish_case(1'b1);
    status_checks = 1'b0;
    gate_line = first_gate_line();
    skip = int'(shadow[ADDR_ACQ][7:0]);
    if (rise_edges.size() == 0 || timed_cycles == 0 || measured_wake < 0 || gate_line < 0) begin
      fail("workload figures could not be measured");
    end
    rate = real'(timed_samples) / real'(timed_cycles);
    handoff = rise_edges[0] - (gate_line + measured_wake + skip + WINDOW_PAIRS - 1);
    $display("FIGURE timed_per_cycle %.4f", rate);
    $display("FIGURE handoff_cycles %0d", handoff);
    $display("FIGURE wake_cycles %0d", measured_wake);
  endtask

  // Configuration read-back, strobes, read-only and unlisted addresses, a read and a write
  // meeting on one address, and aresetn in idle
  task automatic register_tests();
    logic [11:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_STICKY, ADDR_EST_PHASE,
                                   ADDR_EST_FREQ, ADDR_EST_POS, ADDR_LOOP_FREQ, ADDR_TRACK_ID};
    logic [11:0] unlisted [4] = '{12'h030, 12'h060, 12'h47C + 12'h004, 12'h800};
    logic [11:0] addresses [$];
    logic [31:0] old_value;
    logic [31:0] data;
    int order;
    int performed;

    backpressure = 1'b1;
    foreach (shadow[address]) begin
      addresses.push_back(address);
    end
    order = 0;
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'hA5C3_5A3C ^ {20'd0, addresses[i]}, 4'hF, order % 3);
      read_expect(addresses[i], config_mask(addresses[i]), shadow[addresses[i]]);
      order++;
    end
    foreach (addresses[i]) begin
      for (int b = 0; b < 4; b++) begin
        axi_write(addresses[i], 32'h1E2D_3C4B << b, 4'(1 << b), order % 3);
        order++;
      end
      read_expect(addresses[i], config_mask(addresses[i]), shadow[addresses[i]]);
    end
    check_configuration();

    foreach (read_only[i]) begin
      axi_read(read_only[i], old_value);
      axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 0);
      read_expect(read_only[i], 32'hFFFF_FFFF, old_value);
    end
    foreach (unlisted[i]) begin
      axi_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, 0);
      read_expect(unlisted[i], 32'hFFFF_FFFF, 32'h0);
    end
    check_configuration();
    backpressure = 1'b0;

    // A read sampled at the edge that performs a write returns the old value
    for (int offset = -2; offset <= 2; offset += 2) begin
      old_value = shadow[ADDR_LOOP];
      align_slot();
      performed = edge_count + 40;
      fork
        axi_write_at(performed, ADDR_LOOP, old_value ^ 32'h0011_0101, 4'hF);
        axi_read_at(performed + offset, ADDR_LOOP, data);
      join
      if ((data & config_mask(ADDR_LOOP)) != ((offset > 0 ? shadow[ADDR_LOOP] : old_value)
                                                & config_mask(ADDR_LOOP))) begin
        fail($sformatf("LOOP read %0d edges after a write performed there returned 0x%08h",
                       offset, data));
      end
    end

    // aresetn alone in idle
    aresetn_in_idle();
    check_configuration();
  endtask

  task automatic run_resets();
    register_tests();
    load_case(SERVO_CASE);
    if (!has_event(EV_TRACKING)) begin
      fail($sformatf("case %s has no load", SERVO_CASE));
    end

    // rst_n for six edges in mid-traffic with the served gate held high through it and long
    // after, then the case again with the configuration kept
    start_case(1'b1, 0, 1'b1, -1, -1);
    rst_n_in_traffic(6, 1'b0, GATE_HELD);
    start_case(1'b0, 0, 1'b1, -1, -1);
    finish_case(1'b1);

    // One-edge rst_n pulses sampled where aclk does not rise and where it does. In the first the
    // other gate rises during the reset, then the case is played again. In the second the case
    // is played again at once, with its gate first sampled high one edge after the reset.
    start_case(1'b0, 0, 1'b1, -1, -1);
    rst_n_in_traffic(1, 1'b0, GATE_RISES);
    start_case(1'b0, 0, 1'b1, -1, -1);
    finish_case(1'b1);
    start_case(1'b0, 0, 1'b1, -1, -1);
    rst_n_in_traffic(1, 1'b1, GATE_AFTER);
    finish_case(1'b1);

    // aresetn alone while the clk domain tracks, after an odd and then an even number of clears
    // of every sticky bit. All but burst_done are set before it.
    for (int parity = 1; parity >= 0; parity--) begin
      set_clear_parity(parity);
      set_sticky_in_idle();
      load_case(SERVO_CASE);
      start_case(1'b1, 0, 1'b1, -1, -1);
      aresetn_in_traffic(6'h37);
    end
  endtask

  // A clear of one sticky bit that acts at clk edge clear_edge, read back afterwards
  task automatic check_sticky_bit(input int bit_index, input bit expected, input string what);
    logic [31:0] data;
    axi_read(ADDR_STICKY, data);
    if (data[bit_index] != expected) begin
      fail($sformatf("sticky bit %0d reads %0d, %s", bit_index, data[bit_index], what));
    end
    background_tasks--;
  endtask

  task automatic clear_at(input int bit_index, input int clear_edge, input bit expected,
                          input string what);
    axi_write_at(clear_edge - CLEAR_AFTER_WRITE_EDGES, ADDR_STICKY, 32'(1) << bit_index, 4'hF);
    background_tasks++;
    fork
      check_sticky_bit(bit_index, expected,
                       $sformatf("clear acting at edge %0d, %s", clear_edge, what));
    join_none
  endtask

  // For each set: a clear in its own cycle where the edge parity allows, else one edge later
  task automatic clear_against(input int bit_index, input int set_edge);
    if ((set_edge - CLEAR_AFTER_WRITE_EDGES) % 2 == 0) begin
      clear_at(bit_index, set_edge, 1'b1, $sformatf("set at edge %0d must win", set_edge));
    end else begin
      clear_at(bit_index, set_edge + 1, 1'b0, $sformatf("set at edge %0d", set_edge));
    end
  endtask

  // Each bit that is set is cleared alone; the others stay
  task automatic clear_in_idle();
    logic [31:0] data;
    logic [31:0] after;
    axi_write(ADDR_STICKY, 32'h0, 4'hF, 0);
    axi_read(ADDR_STICKY, data);
    for (int b = 0; b < 6; b++) begin
      if (data[b]) begin
        axi_write(ADDR_STICKY, 32'(1) << b, 4'hF, 0);
        axi_read(ADDR_STICKY, after);
        expect_equal($sformatf("STICKY after clearing bit %0d in idle", b), after[5:0],
                     data[5:0] & ~(6'(1) << b));
        data = after;
      end
    end
  endtask

  task automatic run_clears();
    int marks;
    int tracks;
    int set_edge;
    int gate_edge;
    int load_rel;
    int cut;

    // sam_found, track_valid and burst_done against a servo wedge, at both edge parities
    load_case(SERVO_CASE);
    for (int parity = 0; parity < 2; parity++) begin
      start_case(parity == 0, parity, 1'b1, -1, -1);
      marks = 0;
      tracks = 0;
      foreach (events_expected[i]) begin
        set_edge = base + events_expected[i].edge_rel + STICKY_AFTER_PULSE_EDGES;
        case (events_expected[i].kind)
          EV_SAM: begin
            if (marks == 0) begin
              clear_against(STICKY_SAM, set_edge);
            end
            marks++;
          end
          EV_TRACK: begin
            if (tracks == 1) begin
              clear_against(STICKY_TRACK, set_edge);
            end
            tracks++;
          end
          EV_BURST: clear_against(STICKY_BURST, set_edge);
          default: ;
        endcase
      end
      if (marks < 2 || tracks < 2) begin
        fail($sformatf("case %s needs two servo wedges for the clear tests", SERVO_CASE));
      end
      finish_case(1'b0);
      clear_in_idle();
      read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);
    end
    start_case(1'b0, 0, 1'b1, -1, -1);
    finish_case(1'b1);
    clear_in_idle();
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);

    // sync_found against a read sector cut short after the mark
    load_case(READ_CASE);
    if (!has_event(EV_SYNC)) begin
      fail($sformatf("case %s has no sync mark", READ_CASE));
    end
    cut = first_event_edge(EV_SYNC) + 30;
    for (int parity = 0; parity < 2; parity++) begin
      start_case(parity == 0, parity, 1'b1, cut, cut + TAIL_EDGES);
      clear_against(STICKY_SYNC, base + first_event_edge(EV_SYNC) + STICKY_AFTER_PULSE_EDGES);
      finish_case(1'b0);
    end
    start_case(1'b0, 0, 1'b1, cut, cut + TAIL_EDGES);
    finish_case(1'b0);
    clear_in_idle();
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);

    // freq_clamp from a load clamped by a low upper bound; the gate falls at the load
    load_rel = first_event_edge(EV_TRACKING);
    axi_write(ADDR_FREQ_MAX, shadow[ADDR_FREQ_MIN], 4'hF, 0);
    start_case(1'b0, (load_rel + 1) % 2, 1'b0, load_rel, load_rel + TAIL_EDGES);
    clear_at(STICKY_CLAMP, base + load_rel, 1'b1, "load clamp in the same cycle must win");
    wait_edge(base + load_rel + 40);
    clear_at(STICKY_CLAMP, edge_count + 41 + edge_count % 2, 1'b0, "after the drain");
    finish_case(1'b0);
    start_case(1'b0, 0, 1'b0, load_rel, load_rel + TAIL_EDGES);
    finish_case(1'b0);
    read_expect(ADDR_STICKY, 32'h0000_0010, 32'h0000_0010);
    clear_in_idle();
    axi_write(ADDR_FREQ_MAX, {8'd0, RESET_FREQ_MAX}, 4'hF, 0);

    // gate_conflict from a tie of one edge, at both parities
    for (int parity = 0; parity < 2; parity++) begin
      do begin
        @(negedge clk);
      end while ((edge_count + 1) % 2 != parity);
      gate_edge = edge_count + 21;
      set_edge = gate_edge + CONFLICT_AFTER_GATES_EDGES;
      fork
        clear_against(STICKY_CONFLICT, set_edge);
        begin
          wait_edge(gate_edge - 1);
          fmt_read_gate = 1'b1;
          fmt_servo_gate = 1'b1;
          @(negedge clk);
          fmt_read_gate = 1'b0;
          repeat (5) @(negedge clk);
          fmt_servo_gate = 1'b0;
        end
      join
      wait_edge(gate_edge + 60);
      while (background_tasks > 0) begin
        @(negedge clk);
      end
    end
    fmt_read_gate = 1'b1;
    fmt_servo_gate = 1'b1;
    repeat (4) @(negedge clk);
    fmt_read_gate = 1'b0;
    fmt_servo_gate = 1'b0;
    repeat (60) @(negedge clk);
    read_expect(ADDR_STICKY, 32'h0000_0020, 32'h0000_0020);
    clear_in_idle();
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);

    // aresetn alone in idle keeps every sticky bit, after an odd and an even number of clears
    aresetn_keeps_sticky_in_idle(1);
    aresetn_keeps_sticky_in_idle(0);
  endtask

  // Both gates low and no bus traffic while the ADC keeps sending samples
  task automatic run_idle();
    realtime start_time;
    realtime end_time;
    load_case("workload");
    apply_program();
    axi_slot();
    quiet_check = 1'b1;
    prev_valid = 1'b0;
    start_time = $realtime;
    for (int k = 0; k < IDLE_EDGES; k++) begin
      logic [17:0] line;
      line = stimulus[k % stimulus.size()];
      adc_sample0 = line[17:10];
      adc_sample1 = line[9:2];
      @(negedge clk);
    end
    end_time = $realtime;
    quiet_check = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_000F, 32'h0);
    read_expect(ADDR_STICKY, 32'h0000_003F, 32'h0);
    $display("FIGURE idle_start_ns %.3f", start_time);
    $display("FIGURE idle_end_ns %.3f", end_time);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    string test;
    wait (clocks_running);
    @(negedge clk);
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = {case_dir, "/"};
    end
    power_on_reset();
    check_reset_values();

    case (test)
      "workload": run_workload();
      "servo_p05", "servo_p20", "servo_p30", "range_low_snr", "phase_step", "drain",
      "both_gates": run_plain(test, 1'b0);
      "config_during_gate": run_config();
      "resets": run_resets();
      "clears": run_clears();
      "idle": run_idle();
      default: fail($sformatf("unknown test %s", test));
    endcase

    while (write_busy || read_busy || background_tasks > 0) begin
      @(negedge clk);
    end
    repeat (4) axi_slot();
    if (!axi_balanced) begin
      fail("AXI requests and responses do not pair up");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
