# Port registers of a placed or routed build: distance from the pin, port slack and clock skew

set kit $::env(TRU_KIT)

# Layout, from a database or from DEF with the kit's LEF
if {[info exists ::env(TRU_ODB)]} {
  set layout $::env(TRU_ODB)
  read_db $layout
} else {
  source [file dirname [info script]]/checks/kit_views.tcl
  set layout $::env(TRU_DEF)
  foreach lef [dict get [kit_views $kit] lefs] { read_lef $lef }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow corner in functional mode
# The flow's SDC leaves scan_en free so that shift paths get hold repair, and functional mode holds it low.
foreach lib $::env(TRU_LIBS) { read_liberty $lib }
if {[info exists ::env(TRU_SDC)]} {
  set sdc $::env(TRU_SDC)
} else {
  set sdc [file rootname $layout].sdc
}
read_sdc $sdc
set_case_analysis 0 [get_ports scan_en]

# Parasitics: extracted where given, else estimated from placement
if {[info exists ::env(TRU_SPEF)] && $::env(TRU_SPEF) ne ""} {
  read_spef $::env(TRU_SPEF)
  set parasitics "extracted ($::env(TRU_SPEF))"
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/[expr {$kit eq "sg13g2" ? "ihp-sg13g2" : $kit}]
  # TRU_RC names the wire values of a level whose flow has its own
  if {[info exists ::env(TRU_RC)]} { source $::env(TRU_RC) } else { source flow/$kit/rc.tcl }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set propagated [get_property [get_clocks clk] is_propagated]

# Port groups by name, and the ports that belong to none
set groups {
  adc {adc_*}
  detector {det_*}
  formatter {fmt_* rst_n}
  axi {s_axi_* aresetn}
}
if {[info exists ::env(TRU_PORT_GROUPS)]} { set groups $::env(TRU_PORT_GROUPS) }
set outside_groups {clk aclk scan_en scan_in* scan_out*}

# Exceptions of the interface document. The bus ready inputs pass the valid flops' next-state logic,
# one gate in the RTL that synthesis maps to as many as three cells with the synchronous reset.
# The response codes are tied to OKAY, and the two low address bits are ignored, so they have no load.
set through_logic {s_axi_bready s_axi_rready}
set logic_depth 3
set tied {s_axi_bresp* s_axi_rresp*}
set unused {{s_axi_awaddr\[[01]\]} {s_axi_araddr\[[01]\]}}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Kind of each cell, from its Liberty: register (a flop clock pin, which a clock gate lacks),
# repeater (buffer or inverter) or other
set cell_kinds [dict create]
proc cell_kind {inst} {
  global cell_kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $cell_kinds $master]} {
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] == 0} {
      set kind physical
    } elseif {[llength [get_lib_pins -quiet */$master/* -filter "is_register_clock==1"]]} {
      set kind register
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } else {
      set kind other
    }
    dict set cell_kinds $master $kind
  }
  return [dict get $cell_kinds $master]
}

proc is_register {inst} { return [expr {[cell_kind $inst] eq "register"}] }
proc is_repeater {inst} { return [expr {[cell_kind $inst] eq "repeater"}] }

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Registers whose D pin the net reaches through buffers and inverters, and at most `gates` other
# cells. Loads that are neither are returned as well, so that a port with stray logic shows.
proc registers_after {net gates} {
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[llength [signal_pins $inst out]] == 0 && ![is_register $inst]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend registers $inst } else { lappend others [$inst getName] }
      continue
    }
    set next $gates
    if {![is_repeater $inst]} {
      if {$gates == 0} {
        lappend others [$inst getName]
        continue
      }
      set next [expr {$gates - 1}]
    }
    foreach output [signal_pins $inst out] {
      lassign [registers_after [$output getNet] $next] more stray
      lappend registers {*}$more
      lappend others {*}$stray
    }
  }
  return [list $registers $others]
}

# The register that drives the net through buffers and inverters, "tied" for a tie cell, or nothing
proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} { return $inst }
    set inputs [signal_pins $inst in]
    if {[llength $inputs] == 0} { return tied }
    if {[is_repeater $inst]} { return [register_before [[lindex $inputs 0] getNet]] }
    return ""
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

# Clock latency of each register once, since a register can serve two ports
proc register_latencies {rows} {
  return [dict values [dict create {*}[concat {*}[lmap row $rows { list [lindex $row 3] [lindex $row 8] }]]]]
}

proc time_ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Port registers
set rows {}
set tied_ports {}
set unused_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set port [$bterm getName]
  set group ""
  foreach {name patterns} $groups {
    if {[matches $port $patterns]} {
      set group $name
      break
    }
  }
  if {$group eq ""} {
    if {![matches $port $outside_groups]} { fail "$port is in no port group" }
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$port is not connected"
    continue
  }
  set direction [string tolower [$bterm getIoType]]

  if {$direction eq "input"} {
    lassign [registers_after $net [expr {[matches $port $through_logic] ? $logic_depth : 0}]] registers others
    if {[llength $registers] == 0 && [llength $others] == 0} {
      if {[matches $port $unused]} {
        lappend unused_ports $port
      } else {
        fail "$port has no port register and drives no load"
      }
      continue
    }
    if {[llength $others]} { fail "$port also reaches [lindex $others 0] ([llength $others] cells that are not its register)" }
  } else {
    set registers [register_before $net]
    if {$registers eq "tied"} {
      if {![matches $port $tied]} { fail "$port is driven by a tie cell" }
      lappend tied_ports $port
      continue
    }
  }
  if {[matches $port $tied]} { fail "$port is not tied" }
  if {[matches $port $unused]} { fail "$port is not unused" }
  if {[llength $registers] == 0} {
    fail "$port has no port register"
    continue
  }

  # Distance to the farthest register of the port
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set distance 0.0
  set farthest ""
  foreach register $registers {
    lassign [centre [$register getBBox]] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$length >= $distance} {
      set distance $length
      set farthest $register
    }
  }

  set slack [get_property [sta::find_pin $port] slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    fail "$port has no timed path"
    continue
  }
  set clock_pin {}
  foreach iterm [$farthest getITerms] {
    set pin [sta::find_pin [$farthest getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} { lappend clock_pin $pin }
  }
  if {[llength $clock_pin] != 1} {
    fail "$port register [$farthest getName] has no single clock pin"
    continue
  }
  set clock [get_name [get_property $clock_pin clocks]]
  set latency [time_ps [get_property $clock_pin arrival_max_rise]]
  lappend rows [list $group $port $direction [$farthest getName] [llength $registers] $distance [time_ps $slack] $clock $latency]
}

# Table by port
puts "Port registers of $layout"
puts "kit $kit, slow corner, functional mode, parasitics [set parasitics], clocks [expr {$propagated ? {propagated} : {ideal}}]"
puts ""
puts [format "%-10s %-20s %-3s %8s %9s  %-5s %s" group port dir "dist um" "slack ps" clock register]
foreach {group patterns} $groups {
  foreach row [lsort -index 1 -dictionary [lsearch -all -inline -index 0 $rows $group]] {
    lassign $row group port direction register count distance slack clock latency
    set register_text [string map {\\ {}} $register]
    if {$count > 1} { append register_text " (farthest of $count)" }
    puts [format "%-10s %-20s %-3s %8.1f %9.1f  %-5s %s" $group $port [string range $direction 0 2] $distance $slack $clock $register_text]
  }
}
if {[llength $tied_ports]} { puts "tied to a constant: [join $tied_ports { }]" }
if {[llength $unused_ports]} { puts "no load: [join $unused_ports { }]" }

# Summary by group
puts ""
puts [format "%-10s %5s %8s %8s %9s  %-22s %s" group ports "max um" "mean um" "slack ps" "worst port" "skew ps (clock: spread, registers)"]
foreach {group patterns} $groups {
  set members [lsearch -all -inline -index 0 $rows $group]
  if {[llength $members] == 0} {
    fail "port group $group ($patterns) has no registered port"
    continue
  }
  set distances [lmap row $members { lindex $row 5 }]
  set worst [lindex [lsort -real -index 6 $members] 0]
  set skews {}
  foreach clock [lsort -unique [lmap row $members { lindex $row 7 }]] {
    set latencies [register_latencies [lsearch -all -inline -index 7 $members $clock]]
    if {$propagated} {
      set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
      lappend skews [format "%s: %.1f, %d" $clock $spread [llength $latencies]]
    } else {
      lappend skews "$clock: n/a (ideal)"
    }
  }
  puts [format "%-10s %5d %8.1f %8.1f %9.1f  %-22s %s" $group [llength $members] \
    [tcl::mathfunc::max {*}$distances] [mean $distances] \
    [lindex $worst 6] [lindex $worst 1] [join $skews {; }]]
}

# Skew over every port register of each clock. With TRU_SKEW_MAX_PS set, every clock of the constraints must
# have port registers and propagated latencies, and their skew must stay within it.
set skew_max ""
if {[info exists ::env(TRU_SKEW_MAX_PS)]} { set skew_max $::env(TRU_SKEW_MAX_PS) }
set clocks [lmap row $rows { lindex $row 7 }]
if {$skew_max ne ""} {
  lappend clocks {*}[lmap clock [all_clocks] { get_name $clock }]
  if {!$propagated} { fail "clocks are ideal, so the port-register skew can't be held to $skew_max ps" }
}
set clocks [lsort -unique $clocks]
if {[llength $clocks]} { puts "" }
foreach clock $clocks {
  set latencies [register_latencies [lsearch -all -inline -index 7 $rows $clock]]
  set count [llength $latencies]
  if {$count == 0} {
    puts "$clock port registers: none"
    fail "$clock has no port registers"
  } elseif {$propagated} {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [mean $latencies]
    set skew [expr {$high - $low}]
    puts [format "%s port registers: %d, latency %.1f to %.1f ps, skew %.1f ps, farthest from the mean %.1f ps" \
      $clock $count $low $high $skew [expr {max($high - $mean, $mean - $low)}]]
    if {$skew_max ne "" && $skew > $skew_max} { fail [format "%s port-register skew %.1f ps, over %s ps" $clock $skew $skew_max] }
  } else {
    puts "$clock port registers: $count, skew n/a with ideal clocks"
  }
}

if {[llength $failures]} {
  puts ""
  foreach text $failures { puts "FAIL $text" }
  puts "PORT REGISTERS FAIL: [llength $failures] of the above"
  exit 1
}
puts "PORT REGISTERS PASS"
