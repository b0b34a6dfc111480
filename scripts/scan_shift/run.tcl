# Scan shift through every chain of a netlist; make check-scan-KIT sets the TRU_* variables

source [file dirname [info script]]/../checks/common.tcl

need_env {TRU_KIT TRU_NETLIST TRU_OUT TRU_SIM}
set kit $::env(TRU_KIT)
set out $::env(TRU_OUT)
need_files [list $::env(TRU_NETLIST) flow/$kit/config.mk]
file mkdir $out
file delete $out/chains.f $out/trace.log $out/shift.log

# Chain lengths and polarities from the netlist
set ::env(TRU_CONFIG) flow/$kit/config.mk
set ::env(TRU_OUT) $out/chains.f
set traced [run "openroad -no_init -exit scripts/scan_shift/trace_chains.tcl > $out/trace.log 2>&1"]
set trace [read_text $out/trace.log]
foreach line [split $trace \n] {
  if {[regexp {^(chain|FAIL|SCAN|spare|\d+ of)} $line]} { puts $line }
}
if {$traced || ![string match "*SCAN TRACE PASS*" $trace]} {
  puts "SCAN SHIFT FAIL: the chains of $::env(TRU_NETLIST) could not be traced"
  exit 1
}

# The shift itself, on the kit's cell models
set files [cell_models $kit $out/models]
lappend files $::env(TRU_NETLIST) scripts/scan_shift/scan_shift_tb.sv
write_lines $out/files.f $files
set code [run [fill $::env(TRU_SIM) [list files $out/files.f top scan_shift_tb args $out/chains.f log $out/shift.log]]]
set log [read_text $out/shift.log]
foreach line [split $log \n] {
  if {[regexp {^(chain|SCAN)} $line]} { puts $line }
}
if {$code || ![regexp -line {^SCAN SHIFT PASS$} $log]} {
  puts "SCAN SHIFT FAIL on $::env(TRU_NETLIST) (exit $code, see $out/shift.log)"
  exit 1
}
puts "SCAN SHIFT PASS on $::env(TRU_NETLIST)"
