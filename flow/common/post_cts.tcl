# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TRU_SDC)

source $::env(TRU_ROOT)/flow/common/scan_restitch.tcl
if {[info exists ::env(TRU_ACLK_DELAY)]} {
  source $::env(TRU_ROOT)/flow/common/clock_balance.tcl
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
