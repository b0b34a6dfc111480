# Anchors for global placement: the root clock gates at the core's centre, the port registers at their pins

source $::env(TRU_ROOT)/flow/common/clock_gates.tcl
source $::env(TRU_ROOT)/flow/common/port_registers.tcl
