# Feed points for the drop analysis: where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
# Run in openroad with TRU_DEF and TRU_SOURCES set; writes the sources of [power] in signoff/tru_sg13g2.toml.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $::env(TRU_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Chip straps run east-west, each net every 100 um, VDD 50 um above the core's lower edge and VSS 50 um above VDD
set pitch 100.0
set first [dict create VDD 50.0 VSS 100.0]

set out [open $::env(TRU_SOURCES) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set lines {}
  set count 0
  foreach column [lsort -real -index 0 $columns] {
    lassign $column x low high
    set points {}
    for {set y [expr {[$core yMin] / double($dbu) + [dict get $first $name]}]} {$y < $high} {set y [expr {$y + $pitch}]} {
      if {$y > $low} { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
    }
    lappend lines "  [join $points {, }],"
    incr count [llength $points]
  }
  puts $out "sources.$name = \["
  puts $out [join $lines \n]
  puts $out "\]"
  utl::info FLW 40 "$name: [llength $columns] straps, $count feed points"
}
close $out
