# Cell area on the frozen outline, then scan flops

# Tie cells on the flops' unused reset pins and the first sizing arrive with the netlist, so the
# starting utilization is read here rather than from synthesis.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
utl::info FLW 30 [format "floorplan holds %.0f um2 of cells, %.1f%% of the core" \
  [expr {$cell_area / [$block getDefUnits] / [$block getDefUnits]}] \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]

source $::env(TRU_ROOT)/flow/common/scan_swap.tcl
