# Standard-cell power of the idle and sustained-read windows against the limit (openroad)

package require json
source [file dirname [info script]]/../checks/kit_views.tcl

set kit $::env(TRU_KIT)
set views [read_kit_views $kit]
read_def $::env(TRU_DEF)
read_sdc constraints/$kit/func.sdc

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

# Net activity of one scope of a SAIF file: name -> {high_time toggles}, and the duration in seconds
proc read_saif_nets {path scope} {
  set file [open $path]
  set text [read $file]
  close $file
  set stack {}
  set nets [dict create]
  set duration ""
  set unit ""
  set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)} $line -> multiple name]} {
      set unit [expr {$multiple * [dict get $units $name]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\s*\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack $name
    } elseif {[regexp {^\((NET|SAIFILE)\s*$} $line -> kind]} {
      lappend stack "($kind)"
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[lindex $stack end] eq "(NET)" && [join [lsearch -all -inline -not [lrange $stack 0 end-1] (*] /] eq $scope
              && [regexp {^\((\S+)\s+(.*)\)$} $line -> name states]} {
      set high 0
      set toggles 0
      regexp {\(T1\s+(\d+)\)} $states -> high
      regexp {\(TC\s+(\d+)\)} $states -> toggles
      dict set nets [string map {\\ {}} $name] [list $high $toggles]
    }
  }
  if {$duration eq "" || $unit eq "" || $duration == 0} { error "$path has no duration or time scale" }
  return [list $nets [expr {$duration * $unit}] [expr {$duration}]]
}

# Every net with cell pins takes the activity of its own SAIF entry; a net without one fails the
# check, so no value can be left over from the other window
proc annotate {path scope} {
  lassign [read_saif_nets $path $scope] nets seconds ticks
  if {[dict size $nets] == 0} { error "no nets under $scope in $path" }
  set per_unit [sta::time_ui_sta 1.0]
  set missing {}
  set annotated 0
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $nets $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $nets $name] high toggles
    set density [expr {$toggles / $seconds * $per_unit}]
    set duty [expr {double($high) / $ticks}]
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated
  }
  if {[llength $missing]} {
    error "[llength $missing] nets have no activity in $path, such as [lrange $missing 0 4]"
  }
  return [list $annotated $seconds]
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
