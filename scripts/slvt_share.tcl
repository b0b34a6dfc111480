# SLVT share of the cells of ASAP7 netlists: tclsh slvt_share.tcl LIMIT_PCT NETLIST...

set limit [lindex $argv 0]
set netlists [lrange $argv 1 end]
if {![string is double -strict $limit] || ![llength $netlists]} {
  puts "usage: tclsh slvt_share.tcl LIMIT_PCT NETLIST..."
  exit 1
}

set failures 0
foreach netlist $netlists {
  if {![file exists $netlist]} {
    puts "SLVT FAIL: $netlist is missing"
    incr failures
    continue
  }
  set file [open $netlist]
  set text [read $file]
  close $file

  # Taps, fillers and decaps carry no logic, so they count on neither side
  set counts [dict create R 0 L 0 SL 0]
  set physical 0
  foreach {match cell threshold} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      incr physical
      continue
    }
    dict incr counts $threshold
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    puts "SLVT FAIL: $netlist has no ASAP7 cells"
    incr failures
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "%s: %d SLVT, %d LVT and %d RVT of %d cells, %.2f%% SLVT (%d taps, fillers and decaps left out)" \
    $netlist [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $share $physical]
  puts [format "FIGURE slvt_pct %.2f %s" $share $netlist]
  if {$share > $limit} {
    puts [format "SLVT FAIL: %.2f%% of the cells of %s are SLVT, above %s%%" $share $netlist $limit]
    incr failures
  }
}

if {$failures} { exit 1 }
puts "SLVT PASS: every netlist within $limit% SLVT"
