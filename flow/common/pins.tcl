# Pins by interface, in bus order along their edges

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ports of an edge, by name prefix, with bus bits in index order
proc edge_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins evenly over a span of an edge; the span keeps a margin at each corner
proc spread_pins {names layer side low high fixed} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($high - $low) / ($count + 1)}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 1) * $step}]
    incr index
    switch $side {
      west  { set location [list $fixed $along] }
      east  { set location [list $fixed $along] }
      north { set location [list $along $fixed] }
      south { set location [list $along $fixed] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

lassign $::env(TRU_PIN_LAYERS) horizontal vertical
set margin [expr {($die_top - $die_bottom) * 0.05}]
set middle [expr {($die_top + $die_bottom) / 2}]

# West: ADC samples around clk, which sits in the middle of the edge
place_pin -pin_name clk -layer $horizontal -location [list $die_left $middle] -force_to_die_boundary
spread_pins [edge_ports adc_sample0*] $horizontal west [expr {$die_bottom + $margin}] [expr {$middle - 1.0}] $die_left
spread_pins [edge_ports adc_sample1*] $horizontal west [expr {$middle + 1.0}] [expr {$die_top - $margin}] $die_left

# East: timed samples to the detector
spread_pins [edge_ports {det_sample0* det_valid0 det_sample1* det_valid1}] $horizontal east \
  [expr {$die_bottom + $margin}] [expr {$die_top - $margin}] $die_right

# North: formatter at the west end, then resets and the AXI4-Lite slave
set west_end [expr {$die_left + ($die_right - $die_left) * 0.05}]
set east_end [expr {$die_right - ($die_right - $die_left) * 0.05}]
set north_pins [edge_ports {fmt_* rst_n aclk aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
spread_pins $north_pins $vertical north $west_end $east_end $die_top

# South: scan
spread_pins [edge_ports {scan_en scan_in* scan_out*}] $vertical south $west_end $east_end $die_bottom
