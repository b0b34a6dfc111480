# SLVT cells back to their LVT twins on the routed layout, where the paths keep their margin

# Standalone: a routed database (TRU_VT_ODB) with its constraints (TRU_VT_SDC), written to TRU_VT_OUT
if {[[ord::get_db] getChip] eq "NULL"} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
  }
  read_db $::env(TRU_VT_ODB)
  read_sdc $::env(TRU_VT_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
}
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]

# Extraction
# The twins share footprint and pins, so the wires stay as routed and are extracted once. The cut
# resistances are those that the sign-off extraction sets, and the technology's own values come back
# afterwards, so that later stages extract as before.
set tech [ord::get_db_tech]
source $::env(TRU_ROOT)/flow/asap7/signoff_cuts.tcl
set own_cuts {}
dict for {name ohms} $signoff_cuts {
  set layer [$tech findLayer $name]
  lappend own_cuts $name [$layer getResistance]
  $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
dict for {name ohms} $own_cuts { [$tech findLayer $name] setResistance $ohms }

set spef [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] vt_recovery.spef]
write_spef $spef
read_spef $spef

# Worst slack through a set of pins at one corner, in ps. Pins on no checked path count as met.
proc slack_through {pins corner delay} {
  if {![llength $pins]} { return 1e9 }
  set ends [find_timing_paths -through $pins -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $ends]} { return 1e9 }
  get_property [lindex $ends 0] slack
}

# Margins in ps. The route stage no longer sees HOLD_SLACK_MARGIN, so the hold margin repeats its value.
set setup_margin [expr {[info exists ::env(TRU_VT_MARGIN)] ? $::env(TRU_VT_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(TRU_VT_HOLD_MARGIN)] ? $::env(TRU_VT_HOLD_MARGIN) : 12}]
set setup_before [worst_slack -max -corner $slow_corner]
set hold_before [worst_slack -min -corner $fast_corner]

# Candidates
# Clock tree cells and clock gates keep their threshold, since a slower cell there moves every register
# below it. A scan flop goes over only where its LVT twin exists. Taps, fillers and decaps carry no logic
# and count on neither side.
set slvt_before 0
set kept_back 0
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr slvt_before
  set pins [get_pins -of_objects $cell]
  set on_clock 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} { set on_clock 1 }
  }
  set twin [get_lib_cells -quiet [string range $master 0 end-2]L]
  if {![llength $twin] || [[sta::sta_to_db_inst $cell] isDoNotTouch] || $on_clock || [get_property $cell is_clock_gate]} {
    incr kept_back
    continue
  }
  lappend candidates [list $cell [slack_through $pins $slow_corner max]]
}

# Swap and judge
# The cell's own paths must keep the setup margin at the slow corner. The other cells on its input nets
# see a changed load, and a flop's clock pin moves its neighbours' clock, so their paths, and the cell's
# own hold at the fast corner, may fall to the margin but no further below it than they already were.
set swapped_cells [dict create]
set swapped 0
set under_margin 0
set swapped_back 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate cell slack
  if {$slack < $setup_margin} {
    incr under_margin
    continue
  }
  set own [get_pins -of_objects $cell]
  set neighbours {}
  foreach pin $own {
    if {[get_property $pin direction] ne "input"} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_cells -of_objects [get_pins -of_objects $net]] {
        if {$other ne $cell && $other ni $neighbours} { lappend neighbours $other }
      }
    }
  }
  set side [expr {[llength $neighbours] ? [get_pins -of_objects $neighbours] : {}}]
  set own_hold [slack_through $own $fast_corner min]
  set side_setup [slack_through $side $slow_corner max]
  set side_hold [slack_through $side $fast_corner min]

  set master [get_property $cell ref_name]
  replace_cell $cell [string range $master 0 end-2]L
  if {[slack_through $own $slow_corner max] >= $setup_margin
      && [slack_through $own $fast_corner min] >= min($own_hold, $hold_margin)
      && [slack_through $side $slow_corner max] >= min($side_setup, $setup_margin)
      && [slack_through $side $fast_corner min] >= min($side_hold, $hold_margin)} {
    incr swapped
    dict set swapped_cells [get_full_name $cell] $master
  } else {
    replace_cell $cell $master
    incr swapped_back
  }
}

# Hold buffers keep off setup-critical paths
# Hold repair left each of its buffers on a path with at least TRU_HOLD_SETUP_GUARD of setup slack. Where
# the swaps took a buffer's path below that, the swapped cells of the path go back to SLVT, first one first.
set guard [expr {[info exists ::env(TRU_HOLD_SETUP_GUARD)] ? $::env(TRU_HOLD_SETUP_GUARD) : 0}]
set restored 0
foreach buffer [get_cells -quiet hold*] {
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  while {[slack_through $input $slow_corner max] < $guard} {
    set path [lindex [find_timing_paths -through $input -corner $slow_corner -path_delay max -group_path_count 1] 0]
    set back ""
    foreach point [$path points] {
      set name [get_full_name [[$point pin] instance]]
      if {[dict exists $swapped_cells $name]} {
        set back $name
        break
      }
    }
    if {$back eq ""} break
    replace_cell [get_cells $back] [dict get $swapped_cells $back]
    dict unset swapped_cells $back
    incr swapped -1
    incr restored
  }
}
utl::info FLW 96 "Vt recovery: $restored cells back to SLVT on the paths of hold buffers"

# Incremental timing against a full update
set setup_after [worst_slack -max -corner $slow_corner]
set hold_after [worst_slack -min -corner $fast_corner]
sta::delays_invalid
set setup_full [worst_slack -max -corner $slow_corner]
set hold_full [worst_slack -min -corner $fast_corner]
if {abs($setup_after - $setup_full) > 0.01 || abs($hold_after - $hold_full) > 0.01} {
  utl::error FLW 95 [format "Vt recovery: incremental worst slack %.2f / %.2f ps differs from a full update, %.2f / %.2f ps" \
    $setup_after $hold_after $setup_full $hold_full]
}

# Counts
set slvt_after 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_SL $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { incr slvt_after }
}
utl::info FLW 93 [format "Vt recovery: %d SLVT cells, %d of %d candidates to LVT, %d refused (%d under the margin, %d swapped back), %d clock, dont-touch or without twin; %d SLVT left" \
  $slvt_before $swapped [llength $candidates] [expr {$under_margin + $swapped_back}] $under_margin $swapped_back $kept_back $slvt_after]
utl::info FLW 94 [format "Vt recovery: setup %.2f to %.2f ps at %s (margin %s), hold %.2f to %.2f ps at %s (margin %s), %.2f and %.2f ps on a full update" \
  $setup_before $setup_after $slow_corner $setup_margin $hold_before $hold_after $fast_corner $hold_margin $setup_full $hold_full]

if {[info exists ::env(TRU_VT_OUT)]} {
  write_db $::env(TRU_VT_OUT)
}
