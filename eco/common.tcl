# Procedures of the metal-only change: spare cells found by query, pins moved between nets, and the
# incremental route of the nets that changed. The kit scripts source this after loading the database.

set ::eco_block [ord::get_db_block]
set ::eco_touched {}
set ::eco_used {}
set ::eco_units [expr {double([$::eco_block getDefUnits])}]

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_um {dbu} { format %.2f [expr {$dbu / $::eco_units}] }

proc eco_register {pattern} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [string match $pattern $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 80 "[llength $found] registers match $pattern" }
  return [lindex $found 0]
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 81 "no net $name in the release database" }
  return $net
}

# A spare is free while its outputs drive nothing
proc eco_is_free {inst} {
  if {[lsearch -exact $::eco_used [$inst getName]] >= 0} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Nearest free spare of one master to a register of the release
proc eco_spare {master anchor} {
  lassign [eco_center $anchor] x y
  set best ""
  set best_distance 0
  foreach inst [$::eco_block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {![eco_is_free $inst]} continue
    lassign [eco_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 82 "no free spare $master" }
  lappend ::eco_used [$best getName]
  utl::info FLW 83 "[$best getName] ($master) for [$anchor getName], [eco_um $best_distance] um away"
  return $best
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

# Move one pin to a net, creating the net if it is new
proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 84 "[$inst getName] has no pin $pin" }
  set net [$::eco_block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::eco_block $net_name] }
  eco_touch [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  eco_touch $net
  utl::info FLW 85 "[$inst getName]/$pin -> $net_name"
}

# Wires of every changed net go, and the router draws them again
proc eco_route {} {
  foreach name $::eco_touched {
    set net [$::eco_block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 86 "[llength $::eco_touched] nets to route: [lsort $::eco_touched]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# One spare gate of the patch: the nearest free one of its master to the register it serves, wired pin by pin
proc eco_gate {master anchor connections} {
  set inst [eco_spare $master $anchor]
  foreach {pin net_name} $connections {
    eco_connect $inst $pin $net_name
  }
  return $inst
}

# The polarity of each patch point that the kit script was written for
proc eco_expect {polarities} {
  foreach {key value} $polarities {
    if {![info exists ::patch_point($key)] || $::patch_point($key) != $value} {
      utl::error FLW 87 "patch point $key is not $value"
    }
  }
}

# Record of the change: the spares used with their places and pins, the changed nets, and the spares
# left in each cluster
proc eco_report {path} {
  set out [open $path w]
  puts $out "Spare cells used"
  foreach name $::eco_used {
    set inst [$::eco_block findInst $name]
    lassign [eco_center $inst] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match spare_* [$net getName]] && [$iterm getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    puts $out [format "  %-26s %-22s %8s %8s  %s" $name [[$inst getMaster] getName] [eco_um $x] [eco_um $y] [join $pins " "]]
  }
  puts $out "Nets changed and routed again ([llength $::eco_touched])"
  foreach name [lsort $::eco_touched] { puts $out "  $name" }
  puts $out "Free spare cells per cluster"
  set free {}
  foreach inst [$::eco_block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row] || [string match *_tie [$inst getName]]} continue
    if {![info exists count($column,$row)]} { set count($column,$row) {0 0} }
    lassign $count($column,$row) total left
    set count($column,$row) [list [incr total] [expr {$left + [eco_is_free $inst]}]]
  }
  foreach key [lsort [array names count]] {
    lassign [split $key ,] column row
    lassign $count($key) total left
    puts $out "  cluster $column $row: $left of $total"
  }
  close $out
}
