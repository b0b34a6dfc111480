# Standard-cell power of one corner from the activity of a SAIF window (openroad)

package require json
source [file dirname [info script]]/../checks/kit_views.tcl
source [file dirname [info script]]/../checks/saif.tcl

set kit $::env(TRU_KIT)
set corner $::env(TRU_CORNER)
foreach lef [dict get [kit_views $kit] lefs] { read_lef $lef }
foreach lib $::env(TRU_LIBS) { read_liberty $lib }
read_def $::env(TRU_DEF)
read_sdc $::env(TRU_SDC)
read_spef $::env(TRU_SPEF)

lassign [annotate $::env(TRU_SAIF) $::env(TRU_SCOPE)] annotated seconds
puts [format "%s: %d nets annotated over %.1f ns" $corner $annotated [expr {$seconds * 1e9}]]

set file [file tempfile path]
close $file
report_power -format json -digits 6 > $path
set file [open $path]
set total [dict get [json::json2dict [read $file]] Total]
close $file
file delete $path

# Watts to mW
puts [format "POWER %s %.6f %.6f %.6f %.6f" $corner {*}[lmap part {internal switching leakage total} {
  expr {1e3 * [dict get $total $part]}
}]]
