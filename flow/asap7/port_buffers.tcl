# Ports that the scan stitching left bare get a buffer of their own.
# Port buffering runs before stitching and skips the scan ports while they are tied, so a chain can
# start or end on a port's own net, which sign-off refuses.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc cell_of {iterm} { [[$iterm getInst] getMaster] getName }

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  # Outputs: driven by a buffer that drives nothing else; tied ones never switch
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm $iterms { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || [string match TIE* [cell_of $driver]]} continue
    if {[string match BUFx* [cell_of $driver]] && [llength $iterms] == 1} continue

  # Inputs: read by one buffer alone; clock ports are left to the tree
  } else {
    if {[llength $iterms] == 1 && [string match BUFx* [cell_of [lindex $iterms 0]]]} continue
    set clocked 0
    foreach iterm $iterms { if {[[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 } }
    if {$clocked} continue
  }

  # The port keeps a net of its own name, so the netlist needs no assign for it: an output moves to a
  # new net behind the buffer, and an input's readers move to a new net after it
  set name [string trimright [regsub -all {[][]} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_net [odb::dbNet_create $block "${name}_port_net"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    set inside_net [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inside_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside_net
  }

  # The buffer starts at the pin, and legalization moves it to the nearest free site of the core
  $buffer setLocation {*}[lrange [$bterm getFirstPinLocation] end-1 end]
  $buffer setPlacementStatus PLACED
  utl::info FLW 50 "[$bterm getName] buffered"
}

# New buffers join the supplies by the grid's connection rules
global_connect
