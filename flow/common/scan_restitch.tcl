# Scan chains stitched again in the order of the clock tree's leaves
# Placement stitched the chains by location before the tree existed, so half of the shift links joined
# flops on different leaf buffers and their clock difference, on top of the hold uncertainty, needed a
# hold buffer. Links within one leaf see no difference. Each domain's flops are grouped by the net on
# their clock pin, the groups are visited in bands across the core, and the domain's chains are cut
# again at equal lengths between their own scan ports.

set block [ord::get_db_block]
lassign $::env(TRU_SCAN_PINS) ::tru_data_pin enable_pin output_pin
set data_pin $::tru_data_pin
set ::tru_scan_masters [dict values [dict create {*}$::env(TRU_SCAN_TWINS)]]

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in $::tru_scan_masters}
}

proc single_output {inst} {
  set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} { return "NULL" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# The scan data pin fed from a net, searched through single-input cells, with the cells visited
proc next_link {net} {
  set visited {}
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set onward {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq $::tru_data_pin} { return [list $iterm $visited] }
        set output [single_output $inst]
        if {$output ne "NULL" && $inst ni $visited} {
          lappend visited $inst
          lappend onward $output
        }
      }
    }
    set frontier $onward
  }
  return [list "" $visited]
}

# The pin that takes a chain's end: walking back from the scan output port, a cell whose output feeds
# nothing else moves with the chain, while a net shared with functional loads keeps its driver and
# hands the port itself over
proc end_target {block port} {
  set target [$block findBTerm $port]
  set net [$target getNet]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads != 1 || $driver eq "" || [single_output $driver] eq "NULL"} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set target $iterm }
    }
    set net [$target getNet]
  }
  return $target
}

# A scan output port handed over from a shared net gets a buffer of its own, since a port must not
# meet logic directly
proc port_buffer {block bterm net} {
  set name [string trimright [regsub -all {[][]} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRU_PORT_BUFFER)] "${name}_chain_buffer"]
  set port_net [odb::dbNet_create $block "${name}_chain_end"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $port_net }
  }
  $bterm connect $port_net
  $buffer setLocation {*}[lrange [$bterm getFirstPinLocation] end-1 end]
  $buffer setPlacementStatus PLACED
}

# Existing chains, traced from their scan inputs
set chains {}
set link_buffers {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first ""
  for {set depth 0} {$depth < 40 && $first eq "" && $net ne "NULL"} {incr depth} {
    set onward "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq $data_pin} { set first $iterm }
      if {[single_output $inst] ne "NULL"} { set onward [single_output $inst] }
    }
    set net $onward
  }
  if {$first eq ""} { utl::error FLW 80 "scan_in\[$chain\] reaches no scan flop" }
  set start [$first getNet]
  set flops {}
  set link $first
  while {$link ne ""} {
    set inst [$link getInst]
    lappend flops $inst
    lassign [next_link [[$inst findITerm $output_pin] getNet]] link passed
    lappend link_buffers {*}$passed
  }
  set end [end_target $block "scan_out\[$chain\]"]
  lappend chains [dict create index $chain start $start end $end flops $flops]
}

# Chains of a domain share their flops; the domain is the clock port behind the first flop
source $::env(TRU_ROOT)/flow/common/clock_root.tcl
set by_domain [dict create]
foreach chain $chains {
  dict lappend by_domain [clock_root [[lindex [dict get $chain flops] 0] findITerm CLK]] $chain
}

# Leaves and flops in bands of rows, alternately left to right and right to left
proc snake {entries band} {
  set keyed [lmap entry $entries {
    lassign $entry x y
    set row [expr {int($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}] $entry
  }]
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set row_height [[[lindex [$block getRows] 0] getBBox] dy]
dict for {domain members} $by_domain {
  set leaves [dict create]
  foreach chain $members {
    foreach inst [dict get $chain flops] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
  }

  set groups {}
  dict for {leaf insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set flops [lmap inst $insts { list {*}[$inst getLocation] $inst }]
    lappend groups [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] [lmap entry [snake $flops [expr {$row_height * 4}]] { lindex $entry 2 }]]
  }
  set order {}
  foreach group [snake $groups [expr {$row_height * 40}]] {
    lappend order {*}[lindex $group 2]
  }

  # Old links out, new links in
  foreach chain $members {
    foreach inst [dict get $chain flops] { [$inst findITerm $data_pin] disconnect }
    [dict get $chain end] disconnect
  }
  set size [expr {int(ceil([llength $order] / double([llength $members])))}]
  set first 0
  foreach chain $members {
    set flops [lrange $order $first [expr {$first + $size - 1}]]
    incr first $size
    set previous [dict get $chain start]
    foreach inst $flops {
      [$inst findITerm $data_pin] connect $previous
      set previous [[$inst findITerm $output_pin] getNet]
    }
    set end [dict get $chain end]
    if {[$end getTypeName] eq "dbBTerm"} {
      port_buffer $block $end $previous
    } else {
      $end connect $previous
    }
    utl::info FLW 82 "chain [dict get $chain index] on $domain: [llength $flops] flops on [llength [lsort -unique [lmap inst $flops { [$inst findITerm CLK] getNet }]]] leaves"
  }
}

# Cells left on the old links drive nothing now
set removed 0
set candidates [lsort -unique $link_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set net [single_output $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}
utl::info FLW 83 "$removed cells of old links removed"
global_connect
