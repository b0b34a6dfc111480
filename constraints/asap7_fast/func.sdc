# Functional mode, ASAP7 speed grade 2 (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
# aclk is clk halved outside the block, so its rising edges fall on every other clk rise
create_clock -name aclk -period 1666 -waveform {0 833} [get_ports aclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clk and aclk reach the pins through separate chip trees, which the integration notes allow to
# differ by up to 30 ps either way. Paths between them carry that on top of the uncertainty, both ways,
# and since an inter-clock value replaces the clock's own, each figure below is the sum.
set_clock_uncertainty -from clk -to aclk -setup 55
set_clock_uncertainty -from aclk -to clk -setup 55
set_clock_uncertainty -from clk -to aclk -hold 38
set_clock_uncertainty -from aclk -to clk -hold 38

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# The layout flow exports TRU_SCAN_FREE and leaves scan_en free, so that shift paths are repaired for hold there.
if {![info exists ::env(TRU_SCAN_FREE)]} {
  # scan_en is held low in functional use, which leaves the scan data pins and the clock gates' test enables untimed
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {fmt_tracking fmt_sync_* fmt_sam_found fmt_track_* fmt_burst_*}]
set_load 10 [get_ports {s_axi_*ready s_axi_bresp* s_axi_bvalid s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_load 10 [get_ports scan_out*]

# ADC, west
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 376 [get_ports adc_*]
set_input_delay {*}$clk_outside -min 0 [get_ports adc_*]

# Detector, east
set_output_delay {*}$clk_outside -max 423 [get_ports det_*]
set_output_delay {*}$clk_outside -min 0 [get_ports det_*]

# Formatter and clk reset, north
set_input_delay {*}$clk_outside -max 518 [get_ports {fmt_read_gate fmt_servo_gate rst_n}]
set_input_delay {*}$clk_outside -min 0 [get_ports {fmt_read_gate fmt_servo_gate rst_n}]
set_output_delay {*}$clk_outside -max 518 [get_ports {fmt_tracking fmt_sync_* fmt_sam_found fmt_track_* fmt_burst_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {fmt_tracking fmt_sync_* fmt_sam_found fmt_track_* fmt_burst_*}]

# AXI4-Lite and aclk reset, north
set aclk_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$aclk_outside -max 941 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 941 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Scan, south
# The chains carry no data in functional use. Half a cycle each way keeps the ports timed.
set_input_delay {*}$clk_outside -max 416 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 416 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
# scan_en settles with whole cycles to spare. It is timed at mid-cycle both ways, so that its buffer tree gets no hold repair.
set_input_delay {*}$clk_outside -max 416 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 416 [get_ports scan_en]
