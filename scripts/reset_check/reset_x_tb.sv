`timescale 1ns / 1ps

// Four-state reset bench with a short read gate of the workload case afterwards
module reset_x_tb;

  // Both resets are sampled low at clk edges 1 to RESET_LAST_EDGE
  localparam int RESET_LAST_EDGE = 8;
  // The clk registers take reset values until edge L + 12, and the ready outputs rise after it
  localparam int RESET_END_EDGE = RESET_LAST_EDGE + 12;
  localparam int READY_WAIT_EDGES = 16;
  localparam int PLAY_LINES = 180;
  localparam int DRAIN_EDGES = 64;
  localparam int AXI_WAIT_EDGES = 64;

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
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tru dut (.*);

  // Clocks: aclk rises with clk at every odd clk edge, counted from 1
  real period_ns = 10.0;
  int  edge_count = 0;

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      aclk = edge_count % 2 == 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : watchdog
    #(period_ns * 20000);
    fail("watchdog: no verdict");
  end

  function automatic void fail(input string message);
    $display("RESET X FAIL at edge %0d: %s", edge_count, message);
    $fatal(1);
  endfunction

  // Outputs that must be known once reset has ended. scan_out is left out: in a netlist it shows
  // the last flop of a chain, which may be a datapath register without reset.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(det_sample0)) names = {names, " det_sample0"};
    if ($isunknown(det_sample1)) names = {names, " det_sample1"};
    if ($isunknown(det_valid0)) names = {names, " det_valid0"};
    if ($isunknown(det_valid1)) names = {names, " det_valid1"};
    if ($isunknown(fmt_tracking)) names = {names, " fmt_tracking"};
    if ($isunknown(fmt_sync_found)) names = {names, " fmt_sync_found"};
    if ($isunknown(fmt_sync_lane)) names = {names, " fmt_sync_lane"};
    if ($isunknown(fmt_sam_found)) names = {names, " fmt_sam_found"};
    if ($isunknown(fmt_track_id)) names = {names, " fmt_track_id"};
    if ($isunknown(fmt_track_valid)) names = {names, " fmt_track_valid"};
    if ($isunknown(fmt_burst_mag)) names = {names, " fmt_burst_mag"};
    if ($isunknown(fmt_burst_phase)) names = {names, " fmt_burst_phase"};
    if ($isunknown(fmt_burst_index)) names = {names, " fmt_burst_index"};
    if ($isunknown(fmt_burst_valid)) names = {names, " fmt_burst_valid"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    // Read data has no reset: it is loaded by the first accepted read and means nothing until rvalid
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    return names;
  endfunction

`ifdef RESET_CHECK_RTL
  // Control state of the RTL: sequencer, enables, valid flags, pulses, sticky bits and configuration
  `define RESET_CHECK_KNOWN(signal) if ($isunknown(dut.signal)) names = {names, " ", `"signal`"};

  function automatic string unknown_registers();
    string names;
    names = "";
    `RESET_CHECK_KNOWN(clk_reset)
    `RESET_CHECK_KNOWN(bus_block)
    `RESET_CHECK_KNOWN(fe_enable)
    `RESET_CHECK_KNOWN(read_enable)
    `RESET_CHECK_KNOWN(servo_enable)
    `RESET_CHECK_KNOWN(acquire)
    `RESET_CHECK_KNOWN(abort)
    `RESET_CHECK_KNOWN(servo_served)
    `RESET_CHECK_KNOWN(gate_conflict)
    `RESET_CHECK_KNOWN(state_code)
    `RESET_CHECK_KNOWN(pipeline_busy)
    `RESET_CHECK_KNOWN(axi_reset)
    `RESET_CHECK_KNOWN(reset_request)
    `RESET_CHECK_KNOWN(coef_write_start)
    `RESET_CHECK_KNOWN(clear_toggle)
    `RESET_CHECK_KNOWN(sticky)
    `RESET_CHECK_KNOWN(coef)
    `RESET_CHECK_KNOWN(kp)
    `RESET_CHECK_KNOWN(ki)
    `RESET_CHECK_KNOWN(threshold)
    `RESET_CHECK_KNOWN(skip)
    `RESET_CHECK_KNOWN(freq_min)
    `RESET_CHECK_KNOWN(freq_max)
    `RESET_CHECK_KNOWN(sync_pattern)
    `RESET_CHECK_KNOWN(sam_pattern)
    `RESET_CHECK_KNOWN(sync_errors)
    `RESET_CHECK_KNOWN(sam_errors)
    `RESET_CHECK_KNOWN(burst_offset)
    `RESET_CHECK_KNOWN(burst_length)
    `RESET_CHECK_KNOWN(pos)
    `RESET_CHECK_KNOWN(freq)
    `RESET_CHECK_KNOWN(tracking)
    `RESET_CHECK_KNOWN(timed_valid0)
    `RESET_CHECK_KNOWN(timed_valid1)
    `RESET_CHECK_KNOWN(interp_busy)
    `RESET_CHECK_KNOWN(slice_valid0)
    `RESET_CHECK_KNOWN(slice_valid1)
    `RESET_CHECK_KNOWN(freq_clamp)
    `RESET_CHECK_KNOWN(hold)
    `RESET_CHECK_KNOWN(est_job_valid)
    `RESET_CHECK_KNOWN(load)
    `RESET_CHECK_KNOWN(load_clamp)
    `RESET_CHECK_KNOWN(estimator_busy)
    `RESET_CHECK_KNOWN(acquire_phase)
    `RESET_CHECK_KNOWN(burst_job_valid)
    `RESET_CHECK_KNOWN(cordic_result_valid)
    `RESET_CHECK_KNOWN(cordic_busy)
    `RESET_CHECK_KNOWN(servo_busy)
    `RESET_CHECK_KNOWN(u_sequencer.state)
    `RESET_CHECK_KNOWN(u_sequencer.reset_delay)
    `RESET_CHECK_KNOWN(u_sequencer.reset_count)
    `RESET_CHECK_KNOWN(u_sequencer.read_blocked)
    `RESET_CHECK_KNOWN(u_sequencer.servo_blocked)
    `RESET_CHECK_KNOWN(u_sequencer.read_leads)
    `RESET_CHECK_KNOWN(u_preamble_est.state)
    `RESET_CHECK_KNOWN(u_cordic.stage_valid)
    `RESET_CHECK_KNOWN(u_cordic.hold_valid)
    `RESET_CHECK_KNOWN(u_interp.select_valid)
    `RESET_CHECK_KNOWN(u_interp.product_valid)
    `RESET_CHECK_KNOWN(u_sync_corr.searched)
    `RESET_CHECK_KNOWN(u_sync_corr.found)
    `RESET_CHECK_KNOWN(u_sam_corr.searched)
    `RESET_CHECK_KNOWN(u_sam_corr.found)
    `RESET_CHECK_KNOWN(u_servo.marked)
    `RESET_CHECK_KNOWN(u_servo.burst_pending)
    `RESET_CHECK_KNOWN(u_servo.burst_issue)
    `RESET_CHECK_KNOWN(u_axi_regs.aw_held)
    `RESET_CHECK_KNOWN(u_axi_regs.w_held)
    `RESET_CHECK_KNOWN(u_axi_regs.writing)
    `RESET_CHECK_KNOWN(u_axi_regs.awready_seen)
    `RESET_CHECK_KNOWN(u_axi_regs.wready_seen)
    `RESET_CHECK_KNOWN(u_axi_regs.arready_seen)
    `RESET_CHECK_KNOWN(u_axi_regs.word_enable)
    return names;
  endfunction
`else
  // A netlist keeps no RTL names, so only its ports are judged
  function automatic string unknown_registers();
    return "";
  endfunction
`endif

  // From the end of reset on, checked at every falling clk edge
  bit watching = 1'b0;
  int checked_edges = 0;

  always @(negedge clk) begin
    if (watching) begin
      string names;
      names = {unknown_outputs(), unknown_registers()};
      if (names != "") fail({"unknown after reset:", names});
      checked_edges++;
    end
  end

  // Workload case files
  string case_dir = "tests/cases/workload";
  logic [11:0] program_address [$];
  logic [31:0] program_data [$];
  logic [17:0] stimulus [$];
  int det_edge [$];
  int det_lane [$];
  int det_value [$];
  int tracking_edge = -1;

  task automatic load_case();
    int fd;
    int count;
    string word;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    int c;
    int d;

    fd = $fopen({case_dir, "/program.txt"}, "r");
    if (fd == 0) fail({"cannot read ", case_dir, "/program.txt"});
    while ($fgets(line, fd)) begin
      count = $sscanf(line, "%s %h %h", word, a, b);
      if (count == 3 && word == "W") begin
        program_address.push_back(a[11:0]);
        program_data.push_back(b);
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) fail({"cannot read ", case_dir, "/stimulus.txt"});
    while ($fgets(line, fd) && stimulus.size() < PLAY_LINES) begin
      if ($sscanf(line, "%h %h %d %d", a, b, c, d) == 4) begin
        stimulus.push_back({a[7:0], b[7:0], c[0], d[0]});
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expected_det.txt"}, "r");
    if (fd == 0) fail({"cannot read ", case_dir, "/expected_det.txt"});
    while ($fgets(line, fd)) begin
      if ($sscanf(line, "%d %d %d", c, d, count) == 3 && c < PLAY_LINES) begin
        det_edge.push_back(c);
        det_lane.push_back(d);
        det_value.push_back(count);
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expected_events.txt"}, "r");
    if (fd == 0) fail({"cannot read ", case_dir, "/expected_events.txt"});
    while ($fgets(line, fd)) begin
      if ($sscanf(line, "%s %d", word, c) == 2 && word == "TRACKING" && tracking_edge < 0) begin
        tracking_edge = c;
      end
    end
    $fclose(fd);

    if (program_address.size() == 0 || stimulus.size() < PLAY_LINES || det_edge.size() == 0
        || tracking_edge < 0 || tracking_edge >= PLAY_LINES) begin
      fail("the workload case is too short for the read gate");
    end
  endtask

  // One AXI4-Lite write with bready held high. Handshakes are judged at the falling edge ahead of
  // each aclk edge, where the bench and the netlist cannot race.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    do @(negedge clk); while (edge_count % 2 == 0);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(negedge clk);
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (++waited > AXI_WAIT_EDGES) fail($sformatf("write to 0x%03h not taken", address));
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge clk);
      if (++waited > AXI_WAIT_EDGES) fail($sformatf("no response to the write to 0x%03h", address));
    end
    while (s_axi_bvalid) @(negedge clk);
  endtask

  initial begin : main
    int base;
    int next_det;
    int tracking_seen;
    int rel;
    int ready_edge;

    void'($value$plusargs("case_dir=%s", case_dir));
    load_case();

    // Both resets low for the first edges, released after the last one
    while (edge_count < RESET_LAST_EDGE) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    while (edge_count < RESET_END_EDGE) @(negedge clk);
    watching = 1'b1;
    if ({det_sample0, det_sample1, det_valid0, det_valid1, fmt_tracking, fmt_sync_found,
         fmt_sync_lane, fmt_sam_found, fmt_track_id, fmt_track_valid, fmt_burst_mag,
         fmt_burst_phase, fmt_burst_index, fmt_burst_valid, s_axi_bvalid, s_axi_rvalid} !== '0) begin
      fail("an output is not zero after reset");
    end
    ready_edge = -1;
    while (ready_edge < 0) begin
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1) ready_edge = edge_count;
      else if (edge_count > RESET_END_EDGE + READY_WAIT_EDGES) fail("the bus is not ready after reset");
      else @(negedge clk);
    end
    $display("reset ends at edge %0d, bus ready at edge %0d", RESET_END_EDGE, ready_edge);

    // A short read gate of the workload case, compared with the model
    foreach (program_address[i]) axi_write(program_address[i], program_data[i]);
    do @(negedge clk); while (edge_count % 2 == 1);
    base = edge_count + 1;
    next_det = 0;
    tracking_seen = -1;
    for (int line = 0; line < PLAY_LINES + DRAIN_EDGES; line++) begin
      logic [17:0] value;
      value = line < PLAY_LINES ? stimulus[line] : '0;
      adc_sample0 = value[17:10];
      adc_sample1 = value[9:2];
      fmt_read_gate = value[1];
      fmt_servo_gate = value[0];
      @(negedge clk);
      rel = edge_count - base;
      if (fmt_tracking && tracking_seen < 0) tracking_seen = rel;
      if (rel >= PLAY_LINES) continue;
      for (int lane = 0; lane < 2; lane++) begin
        bit valid;
        logic [9:0] sample;
        valid = lane == 0 ? det_valid0 : det_valid1;
        sample = lane == 0 ? det_sample0 : det_sample1;
        if (next_det < det_edge.size() && det_edge[next_det] == rel && det_lane[next_det] == lane) begin
          if (!valid || int'($signed(sample)) != det_value[next_det]) begin
            fail($sformatf("lane %0d at edge %0d of the case: %0s %0d, expected %0d", lane, rel,
                           valid ? "sample" : "no sample", $signed(sample), det_value[next_det]));
          end
          next_det++;
        end else if (valid) begin
          fail($sformatf("unexpected sample on lane %0d at edge %0d of the case", lane, rel));
        end
      end
    end
    if (tracking_seen != tracking_edge) begin
      fail($sformatf("fmt_tracking rose at edge %0d of the case, expected %0d", tracking_seen, tracking_edge));
    end
    if (next_det != det_edge.size()) begin
      fail($sformatf("%0d of %0d timed samples seen", next_det, det_edge.size()));
    end
    if (fmt_tracking || det_valid0) fail("the read gate did not drain");
    $display("read gate: fmt_tracking at edge %0d, %0d timed samples matched, %0d edges checked for unknowns",
             tracking_seen, next_det, checked_edges);
    $display("RESET X PASS");
    $finish;
  end

endmodule
