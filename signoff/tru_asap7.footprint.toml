# Settings of every ASAP7 level in the release footprint: the clock relation, the ports that carry
# nothing, inserted scan and the grid's feed points
# aclk is clk halved outside the block, so the two keep a fixed phase and every path between them is timed
related_clocks = [["aclk", "clk"]]

# Constant and unread ports
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY (interface document, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits select nothing"

# Scan flops and chains are put in by the layout flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The grid is fed where the chip's bumps meet it, at both ends of each M9 strap, 0.8 um in from the end;
# flow/asap7/feed_points.tcl writes the sources from the final layout.
[power]
sources.VDD = [
  ["M9", 5.752, 2.951], ["M9", 5.752, 56.989],
  ["M9", 11.152, 2.951], ["M9", 11.152, 56.989],
  ["M9", 16.552, 2.951], ["M9", 16.552, 56.989],
  ["M9", 21.952, 2.951], ["M9", 21.952, 56.989],
  ["M9", 27.352, 2.951], ["M9", 27.352, 56.989],
  ["M9", 32.752, 2.951], ["M9", 32.752, 56.989],
  ["M9", 38.152, 2.951], ["M9", 38.152, 56.989],
  ["M9", 43.552, 2.951], ["M9", 43.552, 56.989],
  ["M9", 48.952, 2.951], ["M9", 48.952, 56.989],
  ["M9", 54.352, 2.951], ["M9", 54.352, 56.989],
  ["M9", 59.752, 2.951], ["M9", 59.752, 56.989],
  ["M9", 65.152, 2.951], ["M9", 65.152, 56.989],
  ["M9", 70.552, 2.951], ["M9", 70.552, 56.989],
  ["M9", 75.952, 2.951], ["M9", 75.952, 56.989],
  ["M9", 81.352, 2.951], ["M9", 81.352, 56.989],
]
sources.VSS = [
  ["M9", 3.052, 2.920], ["M9", 3.052, 57.020],
  ["M9", 8.452, 2.920], ["M9", 8.452, 57.020],
  ["M9", 13.852, 2.920], ["M9", 13.852, 57.020],
  ["M9", 19.252, 2.920], ["M9", 19.252, 57.020],
  ["M9", 24.652, 2.920], ["M9", 24.652, 57.020],
  ["M9", 30.052, 2.920], ["M9", 30.052, 57.020],
  ["M9", 35.452, 2.920], ["M9", 35.452, 57.020],
  ["M9", 40.852, 2.920], ["M9", 40.852, 57.020],
  ["M9", 46.252, 2.920], ["M9", 46.252, 57.020],
  ["M9", 51.652, 2.920], ["M9", 51.652, 57.020],
  ["M9", 57.052, 2.920], ["M9", 57.052, 57.020],
  ["M9", 62.452, 2.920], ["M9", 62.452, 57.020],
  ["M9", 67.852, 2.920], ["M9", 67.852, 57.020],
  ["M9", 73.252, 2.920], ["M9", 73.252, 57.020],
  ["M9", 78.652, 2.920], ["M9", 78.652, 57.020],
  ["M9", 84.052, 2.920], ["M9", 84.052, 57.020],
]
