# Net activity from SAIF, shared by the power checks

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

# True when a SAIF file spans the window from start to end in ns; the activity run ends at the window's end
# by a time limit, so its exit code says nothing
proc saif_spans {path start end} {
  if {![file exists $path]} { return 0 }
  set file [open $path]
  set head [read $file 1000]
  close $file
  set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)} $head -> multiple unit] || ![dict exists $units $unit]
      || ![regexp {\(DURATION\s+(\d+)\s*\)} $head -> duration]} {
    return 0
  }
  set seconds [expr {$duration * $multiple * [dict get $units $unit]}]
  set window [expr {($end - $start) * 1e-9}]
  return [expr {abs($seconds - $window) <= 1e-3 * $window}]
}
