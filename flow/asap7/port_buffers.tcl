# Output ports that the scan stitching left on a register's own net get a buffer of their own.
# Port buffering runs before stitching and skips ports that are still tied, so a chain can end
# on a bare port, which sign-off refuses.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]} continue
  if {[string match BUFx* $driver_master] && [llength [$net getITerms]] == 1} continue

  # The buffer stands at the driver and drives the port alone; legalization moves it into a free site
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master "${name}port_buffer"]
  set port_net [odb::dbNet_create $block "${name}port_net"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 50 "[$bterm getName] buffered from [[$driver getInst] getName]"
}
