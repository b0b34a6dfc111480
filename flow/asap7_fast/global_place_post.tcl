# Port registers go back to the legalizer, the configuration registers move, the spare cells go in,
# then the chains are stitched. The spare flops are placed ahead of the stitch, so that they join the clk
# chains of their branch.

set block [ord::get_db_block]
foreach name $::tru_port_registers {
  [$block findInst $name] setPlacementStatus PLACED
}

source $::env(TRU_ROOT)/flow/asap7_fast/config_registers.tcl
source $::env(TRU_ROOT)/flow/common/spare_cells.tcl
source $::env(TRU_ROOT)/flow/common/scan_stitch.tcl
