# Outline from what the floorplan holds, then scan flops

# Tie cells on the flops' unused reset pins and the first sizing arrive after the netlist has sized
# the core, so the core is drawn again around the cells that are now in the design.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDefUnits]
utl::info FLW 30 [format "floorplan holds %.0f um2 of cells" [expr {$cell_area / $dbu / $dbu}]]

initialize_floorplan -utilization $::env(CORE_UTILIZATION) -aspect_ratio $::env(CORE_ASPECT_RATIO) \
  -core_space $::env(CORE_MARGIN) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FOOTPRINT_TCL)

source $::env(TRU_ROOT)/flow/common/scan_swap.tcl
