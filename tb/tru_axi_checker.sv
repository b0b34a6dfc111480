`timescale 1ns / 1ps

// AXI4-Lite rules at the slave port of tru, judged at every aclk edge
module tru_axi_checker (
  input logic        aclk,
  input logic        enable,
  input logic        flush,
  input logic [11:0] awaddr,
  input logic        awvalid,
  input logic        awready,
  input logic [31:0] wdata,
  input logic [3:0]  wstrb,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic [11:0] araddr,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready,
  output logic       balanced
);

  // Handshake counts since the last flush
  int address_count = 0;
  int data_count = 0;
  int response_count = 0;
  int read_count = 0;
  int read_data_count = 0;

  // aclk edges, for the response latencies
  int aclk_edge = 0;
  int write_complete_edge = -1;
  int read_accept_edge = -1;

  // Requests and responses left waiting at the previous edge
  logic        address_waiting = 1'b0;
  logic        data_waiting = 1'b0;
  logic        read_waiting = 1'b0;
  logic        response_waiting = 1'b0;
  logic        read_data_waiting = 1'b0;
  logic [11:0] held_awaddr = '0;
  logic [31:0] held_wdata = '0;
  logic [3:0]  held_wstrb = '0;
  logic [11:0] held_araddr = '0;
  logic [1:0]  held_bresp = '0;
  logic [31:0] held_rdata = '0;
  logic [1:0]  held_rresp = '0;
  logic        held_awready = 1'b0;
  logic        held_wready = 1'b0;
  logic        held_arready = 1'b0;
  logic        failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL AXI rule at aclk edge %0d: %s", aclk_edge, message);
      $error("AXI rule broken");
      $finish;
    end
  endfunction

  // Every accepted request has had its response
  assign balanced = address_count == response_count && data_count == response_count
                    && read_count == read_data_count;

  // Values are taken before the edge, as the slave's flops see them
  always @(posedge aclk) begin
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    bit response_handshake;
    bit read_data_handshake;
    bit write_pending;
    bit read_pending;

    aclk_edge = aclk_edge + 1;
    address_handshake = awvalid && awready;
    data_handshake = wvalid && wready;
    read_handshake = arvalid && arready;
    response_handshake = bvalid && bready;
    read_data_handshake = rvalid && rready;

    if (flush || !enable) begin
      address_count = 0;
      data_count = 0;
      response_count = 0;
      read_count = 0;
      read_data_count = 0;
      write_complete_edge = -1;
      read_accept_edge = -1;
      address_waiting = 1'b0;
      data_waiting = 1'b0;
      read_waiting = 1'b0;
      response_waiting = 1'b0;
      read_data_waiting = 1'b0;
    end else begin

      // Master side: valid held until ready, payload stable
      if (address_waiting && (!awvalid || awaddr !== held_awaddr)) begin
        fail("awvalid or awaddr changed before awready");
      end
      if (data_waiting && (!wvalid || wdata !== held_wdata || wstrb !== held_wstrb)) begin
        fail("wvalid, wdata or wstrb changed before wready");
      end
      if (read_waiting && (!arvalid || araddr !== held_araddr)) begin
        fail("arvalid or araddr changed before arready");
      end

      // Slave side: response held until ready, payload stable, OKAY
      if (response_waiting && (!bvalid || bresp !== held_bresp)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (read_data_waiting && (!rvalid || rdata !== held_rdata || rresp !== held_rresp)) begin
        fail("rvalid, rdata or rresp changed before rready");
      end
      if (bvalid && bresp !== 2'b00) begin
        fail($sformatf("bresp %0d is not OKAY", bresp));
      end
      if (rvalid && rresp !== 2'b00) begin
        fail($sformatf("rresp %0d is not OKAY", rresp));
      end
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        fail("unknown handshake output");
      end
      if (rvalid && $isunknown(rdata)) begin
        fail("unknown rdata");
      end

      // One request at a time on each channel, one response per request
      write_pending = address_count > response_count && data_count > response_count;
      read_pending = read_count > read_data_count;
      if (address_handshake && address_count > response_count + response_handshake) begin
        fail("address accepted before the previous write response completed");
      end
      if (data_handshake && data_count > response_count + response_handshake) begin
        fail("data accepted before the previous write response completed");
      end
      if (read_handshake && read_count > read_data_count + read_data_handshake) begin
        fail("read address accepted before the previous read response completed");
      end
      if (bvalid && !write_pending) begin
        fail("bvalid with no write accepted");
      end
      if (rvalid && !read_pending) begin
        fail("rvalid with no read accepted");
      end

      // Read data at the aclk edge after the address
      if (read_pending && aclk_edge == read_accept_edge + 1 && rvalid) begin
        fail("rvalid rose at the edge that accepted the address");
      end
      if (read_pending && aclk_edge == read_accept_edge + 2 && !rvalid) begin
        fail("rvalid did not rise at the aclk edge after the address was accepted");
      end

      // Write response one latency for the whole run
      // Write response two aclk edges after the later handshake
      if (write_pending && write_complete_edge >= 0) begin
        if (bvalid && aclk_edge != write_complete_edge + 3) begin
          fail($sformatf("bvalid rose %0d aclk edges after the write was accepted",
                         aclk_edge - 1 - write_complete_edge));
        end
        if (!bvalid && aclk_edge >= write_complete_edge + 3) begin
          fail("bvalid did not rise two aclk edges after the write was accepted");
        end
        if (bvalid) begin
          write_complete_edge = -1;
        end
      end

      // The slave sees valids one edge late, so a ready is never high two cycles running
      if ((awready && held_awready) || (wready && held_wready) || (arready && held_arready)) begin
        fail("ready output high in two consecutive aclk cycles");
      end

      // Counts and what stays waiting after this edge
      if (address_handshake) begin
        address_count = address_count + 1;
      end
      if (data_handshake) begin
        data_count = data_count + 1;
      end
      if ((address_handshake || data_handshake)
          && address_count > response_count && data_count > response_count) begin
        write_complete_edge = aclk_edge;
      end
      if (read_handshake) begin
        read_count = read_count + 1;
        read_accept_edge = aclk_edge;
      end
      if (response_handshake) begin
        response_count = response_count + 1;
      end
      if (read_data_handshake) begin
        read_data_count = read_data_count + 1;
      end
      address_waiting = awvalid && !awready;
      data_waiting = wvalid && !wready;
      read_waiting = arvalid && !arready;
      response_waiting = bvalid && !bready;
      read_data_waiting = rvalid && !rready;
    end

    held_awaddr = awaddr;
    held_wdata = wdata;
    held_wstrb = wstrb;
    held_araddr = araddr;
    held_bresp = bresp;
    held_rdata = rdata;
    held_rresp = rresp;
    held_awready = awready;
    held_wready = wready;
    held_arready = arready;
  end

endmodule
