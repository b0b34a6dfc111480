# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TRU_SDC)

# Input hold margin
# The views are read back with the 60 ps clock transition that the chip may deliver at the pins. There the
# aclk tree starts later than in sign-off's timing, and s_axi_bready read 4 ps short of its hold budget with
# the release's margin alone. Repair takes every data input 15 ps earlier than its budget allows.
set_input_delay {*}$clk_outside -min -15 [get_ports {adc_* fmt_read_gate fmt_servo_gate rst_n scan_in*}]
set_input_delay {*}$aclk_outside -min -15 $axi_inputs

source $::env(TRU_ROOT)/flow/common/scan_restitch.tcl

# Spare flops are kept from repair once the last stitch is done
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 91 "$spare_flops spare flops set dont-touch"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
