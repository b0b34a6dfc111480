# Flops to their scan twins, in place, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# TRU_SCAN_TWINS holds pairs of plain and scan masters
set twins [dict create]
foreach {plain scan} $::env(TRU_SCAN_TWINS) {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} { utl::error FLW 1 "scan twin $scan is not in the libraries" }
  dict set twins $plain $master
}

# The scan twin has two more pins, so each flop is made anew under its own name with the same connections
proc swap_to_scan {block inst master} {
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend links [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $links { [$scan findITerm $pin] connect $net }
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $twins $name]} {
    swap_to_scan $block $inst [dict get $twins $name]
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match $::env(TRU_CLOCK_GATE) $name]} {
    lappend left "[$inst getName] ($name)"
  }
}

# A flop without a twin would leave a hole in the chains
if {[llength $left]} {
  utl::error FLW 3 "[llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
utl::info FLW 4 "$swapped flops swapped to scan flops"
