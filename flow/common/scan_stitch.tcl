# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
lassign $::env(TRU_SCAN_PINS) data_pin enable_pin output_pin

source $::env(TRU_ROOT)/flow/common/clock_root.tcl

# Scan flops by clock domain; gated branches of clk count as clk
set scan_masters [dict values [dict create {*}$::env(TRU_SCAN_TWINS)]]
set domains [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} { utl::error FLW 20 "[$inst getName] is clocked from '$root'" }
  dict lappend domains $root $inst
}

# Chains shared out by flop count, at least one for each domain
set clk_flops [llength [dict get $domains clk]]
set aclk_flops [llength [dict get $domains aclk]]
set clk_chains [expr {round($chain_count * $clk_flops / double($clk_flops + $aclk_flops))}]
set clk_chains [expr {max(1, min($chain_count - 1, $clk_chains))}]
set counts [dict create clk $clk_chains aclk [expr {$chain_count - $clk_chains}]]
utl::info FLW 21 "clk: $clk_flops flops in $clk_chains chains, aclk: $aclk_flops flops in [dict get $counts aclk] chains"

# Each chain takes a vertical strip of its domain and snakes through it in bands of rows
set band [expr {[[[lindex [$block getRows] 0] getBBox] dy] * 4}]
proc band_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The start of a chain: the output of the port buffer if there is one, else the port's net
proc chain_start {block name} {
  set net [port_net $block $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set outputs [lmap i [$inst getITerms] { if {[$i isOutputSignal]} { set i } else continue }]
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} { return [[lindex $outputs 0] getNet] }
  }
  return $net
}

# The end of a chain: the input of the port buffer if there is one, else the port; the tie cell that
# held the output low before stitching goes
proc chain_end {block name} {
  set bterm [$block findBTerm $name]
  set target $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set inputs [lmap i [$inst getITerms] { if {[$i isInputSignal]} { set i } else continue }]
    if {[llength $inputs] == 1} {
      set target [lindex $inputs 0]
      set net [$target getNet]
      $target disconnect
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      break
    }
    $driver disconnect
    odb::dbInst_destroy $inst
    break
  }
  return $target
}

set enable_net [port_net $block scan_en]
set chain 0
foreach domain {clk aclk} {
  set flops [lsort -integer -index 0 [lmap inst [dict get $domains $domain] { list [lindex [$inst getLocation] 0] $inst }]]
  set flops [lmap entry $flops { lindex $entry 1 }]
  set strips [dict get $counts $domain]
  set size [expr {int(ceil([llength $flops] / double($strips)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [band_order [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] $band]
    set previous [chain_start $block "scan_in\[$chain\]"]
    foreach inst $members {
      connect [$inst findITerm $data_pin] $previous
      connect [$inst findITerm $enable_pin] $enable_net
      set out [$inst findITerm $output_pin]
      if {[$out getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $out connect $net
      }
      set previous [$out getNet]
    }
    set end [chain_end $block "scan_out\[$chain\]"]
    set old [$end getNet]
    if {$old ne "NULL"} {
      $end disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $end connect $previous
    utl::info FLW 22 "chain $chain on $domain: [llength $members] flops"
    incr chain
  }
}
