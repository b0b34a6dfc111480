# Settings of every ASAP7 level: the clock relation, the ports that carry nothing and inserted scan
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


# The block's share of the chip's 3% drop limit, judged on the worst rail (integration notes, Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 1.0
