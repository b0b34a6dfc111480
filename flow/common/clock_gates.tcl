# Root clock gates at the core's centre, beside the clk trunk

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Root gates take clk straight from its port
set clk_net [[$block findBTerm clk] getNet]
set roots {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match $::env(TRU_CLOCK_GATE) [[$inst getMaster] getName]]} { lappend roots $inst }
}
if {![llength $roots]} { utl::warn FLW 10 "no clock gate hangs on clk" }

# Gates stand side by side in the row through the centre, clear of taps
set row_found ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax]} { set row_found $row }
}
set site_width [[$row_found getSite] getWidth]
set row_box [$row_found getBBox]
set row_y [$row_box yMin]
set x [expr {$centre_x - $centre_x % $site_width}]

proc span_is_free {block x y width height} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < $y + $height && $y < [$box yMax]} { return 0 }
  }
  return 1
}

foreach inst $roots {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while {![span_is_free $block $x $row_y $width $height]} { incr x $site_width }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  utl::info FLW 11 "[$inst getName] placed at the centre"
  incr x [expr {$width + $site_width}]
}
