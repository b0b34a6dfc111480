// Timing acquisition and recovery block of the read channel
module tru
  import tru_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // ADC, west
  input  logic [7:0]  adc_sample0,
  input  logic [7:0]  adc_sample1,

  // Detector, east
  output logic [9:0]  det_sample0,
  output logic [9:0]  det_sample1,
  output logic        det_valid0,
  output logic        det_valid1,

  // Formatter, north
  input  logic        fmt_read_gate,
  input  logic        fmt_servo_gate,
  output logic        fmt_tracking,
  output logic        fmt_sync_found,
  output logic        fmt_sync_lane,
  output logic        fmt_sam_found,
  output logic [19:0] fmt_track_id,
  output logic        fmt_track_valid,
  output logic [15:0] fmt_burst_mag,
  output logic [15:0] fmt_burst_phase,
  output logic [1:0]  fmt_burst_index,
  output logic        fmt_burst_valid,

  // AXI4-Lite slave on aclk, north
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Scan, south; chains are stitched in layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
