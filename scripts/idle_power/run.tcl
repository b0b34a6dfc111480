# Idle against sustained-read power of a netlist; make check-power-KIT sets the TRU_* variables

source [file dirname [info script]]/../checks/common.tcl
source [file dirname [info script]]/../checks/saif.tcl

need_env {TRU_KIT TRU_NETLIST TRU_DEF TRU_OUT TRU_LIMIT_PCT TRU_SIM TRU_ACTIVITY}
set kit $::env(TRU_KIT)
set out $::env(TRU_OUT)
set spef [env_or TRU_SPEF ""]
need_files [list $::env(TRU_NETLIST) $::env(TRU_DEF)]
if {$spef ne ""} { need_files [list $spef] }
file mkdir $out
foreach old [glob -nocomplain $out/*.log $out/*.saif] { file delete $old }

set level [level_of $kit]
set sources [env_or TRU_SOURCES .]
need_files [list $sources/rtl/tru_pkg.sv $sources/tb/tru_axi_checker.sv $sources/tb/tru_tb.sv]
set files [cell_models $kit $out/models]
lappend files $sources/rtl/tru_pkg.sv $::env(TRU_NETLIST) $sources/tb/tru_axi_checker.sv $sources/tb/tru_tb.sv \
  scripts/idle_power/power_bench.sv
write_lines $out/files.f $files
set period [clock_period_ns $level clk]
set scope power_bench.bench.dut

# Whole runs first: the bench must pass on the netlist, and they give the windows
set windows [dict create]
foreach test {workload idle} {
  write_lines $out/$test.args [list +test=$test +period_ns=$period]
  set code [run [fill $::env(TRU_SIM) [list files $out/files.f top power_bench args $out/$test.args log $out/$test.log]]]
  set log [read_text $out/$test.log]
  if {$code || ![regexp -line {^BENCH PASS$} $log]} {
    puts "IDLE POWER FAIL: the $test run does not pass on $::env(TRU_NETLIST) (see $out/$test.log)"
    exit 1
  }
  if {$test eq "workload"} {
    set start [log_value $log WINDOW read_start_ns]
    set end [log_value $log WINDOW read_end_ns]
  } else {
    set start [log_value $log FIGURE idle_start_ns]
    set end [log_value $log FIGURE idle_end_ns]
  }
  if {$start eq "" || $end eq "" || $end <= $start} {
    puts "IDLE POWER FAIL: the $test run gives no window (see $out/$test.log)"
    exit 1
  }
  dict set windows $test [list $start $end]
  puts [format "%s window %.3f to %.3f ns, %d clk cycles" $test $start $end [expr {round(($end - $start) / $period)}]]
}

# Activity over each window alone, in ps
foreach test {workload idle} {
  lassign [dict get $windows $test] start end
  set values [list files $out/files.f top power_bench args $out/$test.args log $out/${test}_activity.log \
    saif $out/$test.saif scope $scope from [expr {round($start * 1000)}] to [expr {round($end * 1000)}]]
  run [fill $::env(TRU_ACTIVITY) $values]
  if {![saif_spans $out/$test.saif $start $end]} {
    puts "IDLE POWER FAIL: no activity over the $test window (see $out/${test}_activity.log)"
    exit 1
  }
}

# Power of each window from the layout
set ::env(TRU_READ_SAIF) $out/workload.saif
set ::env(TRU_IDLE_SAIF) $out/idle.saif
set ::env(TRU_SCOPE) [string map {. /} $scope]
set ::env(TRU_SDC) [function_sdc $level]
set code [run "openroad -no_init -exit scripts/idle_power/report.tcl > $out/report.log 2>&1"]
set report [read_text $out/report.log]
foreach line [split $report \n] {
  if {[regexp {^(read window|idle window|parasitics|FIGURE|IDLE POWER|Error)} $line]} { puts $line }
}
if {$code || ![regexp -line {^IDLE POWER PASS} $report]} {
  if {![regexp -line {^IDLE POWER FAIL} $report]} { puts "IDLE POWER FAIL: the power report did not finish (see $out/report.log)" }
  exit 1
}
