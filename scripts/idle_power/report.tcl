# Standard-cell power of the idle and sustained-read windows against the limit (openroad)

package require json
source [file dirname [info script]]/../checks/kit_views.tcl
source [file dirname [info script]]/../checks/saif.tcl

set kit $::env(TRU_KIT)
set views [read_kit_views $kit]
read_def $::env(TRU_DEF)
read_sdc $::env(TRU_SDC)

# Parasitics: extracted where the layout has them, else estimated from placement
if {[info exists ::env(TRU_SPEF)] && $::env(TRU_SPEF) ne ""} {
  read_spef $::env(TRU_SPEF)
  set parasitics "extracted ($::env(TRU_SPEF))"
} else {
  set ::env(PLATFORM_DIR) [dict get $views platform_dir]
  source flow/$kit/rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc cell_power {} {
  set file [file tempfile path]
  close $file
  report_power -format json -digits 6 > $path
  set file [open $path]
  set power [json::json2dict [read $file]]
  close $file
  file delete $path
  set result [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    dict set result $group [expr {1e3 * [dict get $power $group total]}]
  }
  return $result
}

set scope $::env(TRU_SCOPE)
set results [dict create]
foreach window {read idle} {
  lassign [annotate $::env(TRU_[string toupper $window]_SAIF) $scope] annotated seconds
  set power [cell_power]
  dict set results $window $power
  puts [format "%s window: %.1f ns, %d nets annotated, %.4f mW (sequential %.4f, combinational %.4f, clock %.4f)" \
    $window [expr {$seconds * 1e9}] $annotated [dict get $power Total] [dict get $power Sequential] \
    [dict get $power Combinational] [dict get $power Clock]]
}

set read [dict get $results read Total]
set idle [dict get $results idle Total]
set share [expr {100.0 * $idle / $read}]
set limit $::env(TRU_LIMIT_PCT)
puts "parasitics $parasitics, typical corner"
puts [format "FIGURE read_power_mw %.4f" $read]
puts [format "FIGURE idle_power_mw %.4f" $idle]
puts [format "FIGURE idle_read_pct %.2f" $share]
if {$share > $limit} {
  puts [format "IDLE POWER FAIL: idle is %.2f%% of read power, above %s%%" $share $limit]
  exit 1
}
puts [format "IDLE POWER PASS: idle is %.2f%% of read power, within %s%%" $share $limit]
