`timescale 1ns / 1ps

// Plays a pin sequence into the block, with register writes at their edges
module cordic_hold_tb;

  localparam int RESET_EDGES = 24;
  localparam int AXI_WAIT_SLOTS = 1000;
  localparam int TAIL_EDGES = 400;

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
  logic [3:0]  s_axi_wstrb = 4'hF;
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

  // aclk rises with clk at every even edge
  int edge_count = -1;

  always begin
    #0.5;
    clk = 1'b1;
    edge_count++;
    aclk = (edge_count % 2 == 0);
    #0.5;
    clk = 1'b0;
  end

  // What the sequence reached
  int tracking_rises = 0;
  int marks = 0;
  int bursts = 0;
  int resets = 0;

  always @(posedge clk) begin
    marks += fmt_sam_found;
    bursts += fmt_burst_valid;
  end

  always @(posedge fmt_tracking) tracking_rises++;
  always @(negedge rst_n) resets++;

  task automatic fail(input string message);
    $display("SEQUENCE FAIL: %s", message);
    $error("%s", message);
    $finish;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int slots = 0;
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      address_done |= s_axi_awvalid && s_axi_awready;
      data_done |= s_axi_wvalid && s_axi_wready;
      @(negedge aclk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      if (++slots > AXI_WAIT_SLOTS) fail($sformatf("write of 0x%03h not accepted", address));
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge aclk);
      if (++slots > AXI_WAIT_SLOTS) fail($sformatf("no response to the write of 0x%03h", address));
    end while (!s_axi_bvalid);
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  typedef struct {
    int          line;
    logic [11:0] address;
    logic [31:0] data;
  } write_t;

  write_t timed_writes [$];
  int     lines_played = 0;

  function automatic int open_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("%s is missing", path));
    return fd;
  endfunction

  initial begin : main
    string       dir;
    int          fd;
    int          line;
    int          adc0;
    int          adc1;
    int          read_gate;
    int          servo_gate;
    int          reset_level;
    logic [11:0] address;
    logic [31:0] data;

    if (!$value$plusargs("dir=%s", dir)) fail("no +dir given");

    // Reset, then the configuration
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (RESET_EDGES) @(negedge clk);
    fd = open_file({dir, "/program.txt"});
    while ($fscanf(fd, "%h %h", address, data) == 2) axi_write(address, data);
    $fclose(fd);

    // Writes at their lines, beside the playback
    fd = open_file({dir, "/writes.txt"});
    while ($fscanf(fd, "%d %h %h", line, address, data) == 3) timed_writes.push_back('{line, address, data});
    $fclose(fd);
    fork
      while (timed_writes.size() > 0) begin
        while (lines_played < timed_writes[0].line) @(negedge clk);
        axi_write(timed_writes[0].address, timed_writes[0].data);
        void'(timed_writes.pop_front());
      end
    join_none

    // Pins, one line per clk cycle
    fd = open_file({dir, "/stimulus.txt"});
    while ($fscanf(fd, "%h %h %d %d %d", adc0, adc1, read_gate, servo_gate, reset_level) == 5) begin
      @(negedge clk);
      adc_sample0 = adc0;
      adc_sample1 = adc1;
      fmt_read_gate = read_gate;
      fmt_servo_gate = servo_gate;
      rst_n = reset_level;
      lines_played++;
    end
    $fclose(fd);
    repeat (TAIL_EDGES) @(negedge clk);

    $display("SEQUENCE lines %0d", lines_played);
    $display("SEQUENCE tracking %0d", tracking_rises);
    $display("SEQUENCE marks %0d", marks);
    $display("SEQUENCE bursts %0d", bursts);
    $display("SEQUENCE resets %0d", resets);
    $display("SEQUENCE writes_left %0d", timed_writes.size());
    $finish;
  end

endmodule
