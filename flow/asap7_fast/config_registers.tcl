# Configuration registers beside their readers
# The aclk registers that feed clk logic are single-cycle paths into clk with 55 ps of uncertainty and
# allowance, while their writes from the AXI port have a whole aclk cycle. Those whose worst setup slack
# at placement is under TRU_CONFIG_SLACK go to the mean place of the clk registers they reach, before
# legalization. Moving all 1,212 of them crowded the coefficient table into the interpolator and CORDIC.

source $::env(TRU_ROOT)/flow/asap7_fast/register_readers.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst getName] in $::tru_port_registers} continue
  if {[$inst findITerm CLK] eq "NULL" || [clock_root [$inst findITerm CLK]] ne "aclk"} continue
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[get_property $output slack_max] >= $::env(TRU_CONFIG_SLACK)} continue
  set readers [register_readers $inst clk]
  if {![llength $readers]} continue
  lassign [mean_place $readers] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  incr moved
}
utl::info FLW 92 "$moved configuration registers under $::env(TRU_CONFIG_SLACK) ps of setup slack moved beside their readers"
