# Sustained-read power of a layout at each corner of its kit; make power-corners-KIT sets the TRU_* variables

source [file dirname [info script]]/../checks/common.tcl
source [file dirname [info script]]/../checks/saif.tcl

need_env {TRU_KIT TRU_NETLIST TRU_SPEF TRU_DEF TRU_SOURCES TRU_CONFIG TRU_CORNERS TRU_OUT TRU_SIM TRU_ACTIVITY}
set kit $::env(TRU_KIT)
set out $::env(TRU_OUT)
set sources $::env(TRU_SOURCES)
need_files [list $::env(TRU_NETLIST) $::env(TRU_SPEF) $::env(TRU_DEF) $::env(TRU_CONFIG)]
file mkdir $out
foreach old [glob -nocomplain $out/*.log $out/*.saif $out/power_corners.txt] { file delete $old }

# Workload and window of the sign-off configuration's power table
set power [power_table $::env(TRU_CONFIG)]
foreach key {workload from_ns to_ns} {
  if {![dict exists $power $key]} {
    puts "POWER CORNERS FAIL: $::env(TRU_CONFIG) has no $key in its power table"
    exit 1
  }
}
set from [dict get $power from_ns]
set to [dict get $power to_ns]

# Whole run first: the bench must pass on the netlist, and the window must lie within tracking
set files [cell_models $kit $out/models]
lappend files $sources/rtl/tru_pkg.sv $::env(TRU_NETLIST) $sources/tb/tru_axi_checker.sv $sources/tb/tru_tb.sv \
  scripts/idle_power/power_bench.sv
write_lines $out/files.f $files
set level [level_of $kit]
set period [clock_period_ns $level clk]
set scope power_bench.bench.dut
write_lines $out/workload.args [list +[dict get $power workload] +period_ns=$period]
set code [run [fill $::env(TRU_SIM) [list files $out/files.f top power_bench args $out/workload.args log $out/workload.log]]]
set log [read_text $out/workload.log]
if {$code || ![regexp -line {^BENCH PASS$} $log]} {
  puts "POWER CORNERS FAIL: the workload run does not pass on $::env(TRU_NETLIST) (see $out/workload.log)"
  exit 1
}
set start [log_value $log WINDOW read_start_ns]
set end [log_value $log WINDOW read_end_ns]
if {$start eq "" || $end eq "" || $start > $from || $end < $to} {
  puts "POWER CORNERS FAIL: the window $from to $to ns is not within tracking, $start to $end ns (see $out/workload.log)"
  exit 1
}

# Activity over the window, in ps
set values [list files $out/files.f top power_bench args $out/workload.args log $out/activity.log \
  saif $out/workload.saif scope $scope from [expr {round($from * 1000)}] to [expr {round($to * 1000)}]]
run [fill $::env(TRU_ACTIVITY) $values]
if {![saif_spans $out/workload.saif $from $to]} {
  puts "POWER CORNERS FAIL: no activity over $from to $to ns (see $out/activity.log)"
  exit 1
}

# Power at each corner, each in a session of its own
set ::env(TRU_SAIF) $out/workload.saif
set ::env(TRU_SCOPE) [string map {. /} $scope]
set ::env(TRU_SDC) [function_sdc $level]
set rows {}
foreach corner $::env(TRU_CORNERS) {
  need_env [list TRU_LIBS_$corner]
  set ::env(TRU_LIBS) $::env(TRU_LIBS_$corner)
  set ::env(TRU_CORNER) $corner
  set code [run "openroad -no_init -exit scripts/power_corners/report.tcl > $out/$corner.log 2>&1"]
  set report [read_text $out/$corner.log]
  if {$code || ![regexp -line "^POWER $corner (\\S+) (\\S+) (\\S+) (\\S+)$" $report -> internal switching leakage total]} {
    puts "POWER CORNERS FAIL: no power at $corner (see $out/$corner.log)"
    exit 1
  }
  lappend rows [list $corner $internal $switching $leakage $total]
}

# Table
set highest [lindex [lsort -real -decreasing -index 4 $rows] 0 0]
set lines [list "Sustained-read power of $::env(TRU_NETLIST)" \
  "with $::env(TRU_SPEF) and $::env(TRU_DEF)," \
  "[dict get $power workload] from $from to $to ns at clk $period ns" "" \
  [format "%-18s %12s %12s %12s %12s" corner "internal mW" "switching mW" "leakage uW" "total mW"]]
foreach row $rows {
  lassign $row corner internal switching leakage total
  lappend lines [format "%-18s %12.3f %12.3f %12.2f %12.3f" $corner $internal $switching [expr {$leakage * 1e3}] $total]
}
lappend lines "" "highest total: $highest"
write_lines $out/power_corners.txt $lines
puts [join $lines \n]
puts "POWER CORNERS DONE: $out/power_corners.txt"
