# Clock insertion delay from the clock pins to the registers, one corner a session

read_db $::env(TRU_ODB)
foreach lib $::env(TRU_LIBS) { read_liberty $lib }
read_spef $::env(TRU_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRU_SDC)
set_propagated_clock [all_clocks]

# The figures are nominal: the 5% OCV of the constraints is left out
unset_timing_derate

set report [open $::env(TRU_REPORT) w]
puts $report "corner $::env(TRU_CORNER), rising edge at the pin, ideal transition there (ns)"
foreach clock {clk aclk} {
  set sinks [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $sinks] == 0} {
    puts "no register is clocked by $clock"
    exit 1
  }
  set early {}
  set late {}
  foreach pin $sinks {
    lappend early [expr {[sta::time_ui_sta [get_property $pin arrival_min_rise]] * 1e9}]
    lappend late [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e9}]
  }
  set early [lsort -real $early]
  set late [lsort -real $late]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $sinks])}]
  puts $report [format "%s: %d registers, earliest %.4f, mean %.4f, latest %.4f, spread %.4f" $clock \
    [llength $sinks] [lindex $early 0] $mean [lindex $late end] [expr {[lindex $late end] - [lindex $early 0]}]]
}
close $report
