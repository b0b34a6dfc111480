# Port registers beside their pins
# Every register that takes an input port or drives an output port is put on the free row sites nearest
# its pin and held there through global placement, so that the placer draws the logic of each interface
# towards its own edge. The hook after global placement releases them, and legalization then moves them
# no more than a few sites.

set block [ord::get_db_block]

# Registers on the port nets, through buffers and inverters (ASAP7 flops have only an inverted output);
# clock and scan ports are left to the tree and the chains
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  expr {$inputs == 1 && ![[$inst getMaster] isSequential]}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [single_input $inst] && [output_of $inst] ne "NULL"} {
      lappend found {*}[input_registers [output_of $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc output_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {$depth == 0 || ![single_input $inst]} { return "" }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [output_register [$input getNet] [expr {$depth - 1}]] }
    }
  }
  return ""
}

set ::tru_port_registers {}
set pairs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk aclk scan_en} || [string match scan_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set registers [output_register $net 2]
  } else {
    set registers [input_registers $net 2]
  }
  foreach inst $registers {
    if {[$inst getName] in $::tru_port_registers} continue
    lappend ::tru_port_registers [$inst getName]
    lappend pairs [list $inst $bterm]
  }
}
utl::info FLW 60 "[llength $pairs] port registers"

# Occupied spans of each row: taps, the root clock gates and whatever this script has placed
set rows [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry y row
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {spans low high} {
  foreach span $spans {
    lassign $span start end
    if {$start < $high && $low < $end} { return 0 }
  }
  return 1
}

# Nearest free x of a row to a wanted x, on the site grid, or "" if the row is full
proc nearest_free {row spans wanted width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set first [expr {$origin + (($wanted - $origin) / $site) * $site}]
  set first [expr {max($origin, min([$box xMax] - $width, $first))}]
  for {set step 0} {$step * $site < [$box dx]} {incr step} {
    foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
      if {$x < $origin || $x + $width > [$box xMax]} continue
      if {[span_free $spans $x [expr {$x + $width}]]} { return $x }
    }
  }
  return ""
}

# Each register goes to the free site nearest the point inside the core facing its pin
set core [$block getCoreArea]
foreach pair $pairs {
  lassign $pair inst bterm
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set want_x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
  set want_y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]

  set best ""
  set best_cost -1
  set by_rise [lsort -integer -index 0 [lmap entry $rows { list [expr {abs([lindex $entry 0] - $want_y)}] {*}$entry }]]
  foreach entry $by_rise {
    lassign $entry rise y row
    if {$best_cost >= 0 && $rise >= $best_cost} break
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set x [nearest_free $row $spans $want_x $width]
    if {$x eq ""} continue
    set cost [expr {$rise + abs($x - $want_x)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best [list $x $y $row]
      set best_cost $cost
    }
  }
  if {$best eq ""} { utl::error FLW 61 "no free site for [$inst getName]" }

  lassign $best x y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}
