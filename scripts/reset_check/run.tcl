# Four-state reset runs of the RTL and the netlists; make check-reset sets the TRU_* variables

source [file dirname [info script]]/../checks/common.tcl

need_env {TRU_KITS TRU_OUT TRU_SIM}
set out $::env(TRU_OUT)
set rtl [env_or TRU_RTL rtl]
file mkdir $out

set runs {}
foreach kit $::env(TRU_KITS) {
  need_files [list $rtl/tru_pkg.sv $rtl/$kit/tru_clock_gate.sv]
  set models [cell_models $kit $out/models_$kit]
  set units [lsort [lsearch -all -inline -not [glob $rtl/*.sv] $rtl/tru_pkg.sv]]
  lappend runs rtl_$kit $kit [concat $models scripts/reset_check/rtl_names.sv $rtl/tru_pkg.sv $units \
    $rtl/$kit/tru_clock_gate.sv scripts/reset_check/reset_x_tb.sv]
  if {[info exists ::env(TRU_NETLIST_$kit)]} {
    need_files [list $::env(TRU_NETLIST_$kit)]
    lappend runs netlist_$kit $kit [concat $models $::env(TRU_NETLIST_$kit) scripts/reset_check/reset_x_tb.sv]
  }
}

set failures 0
foreach {name kit files} $runs {
  write_lines $out/$name.f $files
  write_lines $out/$name.args [list +period_ns=[clock_period_ns [level_of $kit] clk]]
  set code [run [fill $::env(TRU_SIM) [list files $out/$name.f top reset_x_tb args $out/$name.args log $out/$name.log]]]
  set log [read_text $out/$name.log]
  foreach line [split $log \n] {
    if {[regexp {^(reset ends|read gate|RESET X)} $line]} { puts "$name: $line" }
  }
  if {$code || ![regexp -line {^RESET X PASS$} $log]} {
    puts "$name: fails (exit $code, see $out/$name.log)"
    incr failures
  }
}

if {$failures} {
  puts "RESET X FAIL ($failures of [expr {[llength $runs] / 3}] runs)"
  exit 1
}
puts "RESET X PASS ([expr {[llength $runs] / 3}] runs)"
