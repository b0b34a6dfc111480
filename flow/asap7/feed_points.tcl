# Feed points for the drop analysis: both ends of each M9 strap, 0.8 um in from the end.
# Run in the router with TRU_ODB and TRU_SOURCES set; writes the sources of [power] in signoff/tru_asap7.toml.

read_db $::env(TRU_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set out [open $::env(TRU_SOURCES) w]
foreach name {VDD VSS} {

  # Each strap is drawn by both grids, so equal boxes count once
  set straps [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict set straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$box yMin] [$box yMax]] 1
    }
  }

  set lines {}
  foreach strap [lsort -real -index 0 [dict keys $straps]] {
    lassign $strap x low high
    set south [expr {$low / double($dbu) + 0.8}]
    set north [expr {$high / double($dbu) - 0.8}]
    lappend lines [format {  ["M9", %.3f, %.3f], ["M9", %.3f, %.3f],} $x $south $x $north]
  }
  puts $out "sources.$name = \["
  puts $out [join $lines \n]
  puts $out "\]"
  utl::info FLW 40 "$name: [dict size $straps] straps, [expr {2 * [dict size $straps]}] feed points"
}
close $out
