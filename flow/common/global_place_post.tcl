# Port registers go back to the legalizer, then the chains are stitched

set block [ord::get_db_block]
foreach name $::tru_port_registers {
  [$block findInst $name] setPlacementStatus PLACED
}

source $::env(TRU_ROOT)/flow/common/scan_stitch.tcl
source $::env(TRU_ROOT)/flow/common/spare_cells.tcl
