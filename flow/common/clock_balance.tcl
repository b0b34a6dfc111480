# The aclk tree has a third of clk's sinks and comes out about one buffer shallower, so paths from aclk
# to clk saw a late capture on top of the 38 ps crossing uncertainty and took hundreds of hold buffers.
# Buffers at the aclk root, next to its pin, bring the two insertions together.

set block [ord::get_db_block]
lassign $::env(TRU_ACLK_DELAY) cell count
set port [$block findBTerm aclk]
set box [$port getBBox]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {min([$box yMin], [$core yMax]) / double($dbu) - 2.0}]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name aclk_delay_$index -net_name aclk_delayed_$index
}
utl::info FLW 90 "$count $cell at the aclk root"
