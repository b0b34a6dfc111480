# Paths from aclk to clk carry 38 ps of hold uncertainty on ASAP7, and the two trees reach their
# registers within a few ps of each other, so hundreds of those paths needed hold buffers. Buffers at
# the aclk root, next to its pin, launch every aclk path later: one BUFx4 adds about 20 ps at FF and
# 37 ps at SS, which hold repair would otherwise add path by path. The paths from aclk to clk have the
# setup slack to give.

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
