# Scan shift mode, ASAP7 (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives the same shift clock into both clock pins, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clk and aclk reach the pins through separate chip trees, which the integration notes allow to
# differ by up to 30 ps either way. Paths between them carry that on top of the uncertainty, both ways,
# and since an inter-clock value replaces the clock's own, each figure below is the sum.
set_clock_uncertainty -from clk -to aclk -setup 58
set_clock_uncertainty -from aclk -to clk -setup 58
set_clock_uncertainty -from clk -to aclk -hold 38
set_clock_uncertainty -from aclk -to clk -hold 38

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_en is held high for the whole shift, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {fmt_tracking fmt_sync_* fmt_sam_found fmt_track_* fmt_burst_*}]
set_load 10 [get_ports {s_axi_*ready s_axi_bresp* s_axi_bvalid s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_load 10 [get_ports scan_out*]

# Scan, south
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds and strobes these at the shift clock too, half a cycle each way
set clk_inputs [get_ports {adc_* fmt_read_gate fmt_servo_gate rst_n}]
set clk_outputs [get_ports {det_* fmt_tracking fmt_sync_* fmt_sam_found fmt_track_* fmt_burst_*}]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set aclk_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$aclk_outside -max 5000 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 5000 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs
