# Slack at the endpoints that revision 1.1 changes, at one corner, on a routed database and its extraction.
# The SDC's OCV derate applies; sign-off's own extraction reads a few ps apart.
foreach lib $::env(TRU_LIBS) { read_liberty $lib }
read_db $::env(TRU_ODB)
read_sdc $::env(TRU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TRU_SPEF)

set block [ord::get_db_block]
set endpoints {}
foreach pattern {u_preamble_est.load_clamp* u_axi_regs.s_axi_rdata?24?* u_axi_regs.s_axi_rdata?25?*} {
  foreach pin [get_pins -quiet $pattern/D] { lappend endpoints [get_full_name $pin] }
}
set flag [$block findNet eco_flag_next]
if {$flag ne "NULL"} {
  foreach iterm [$flag getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set out [open $::env(TRU_REPORT) w]
foreach endpoint $endpoints {
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay]
    set slack [expr {[llength $path] ? [format %.4f [get_property $path slack]] : "none"}]
    set start [expr {[llength $path] ? [get_full_name [get_property $path startpoint]] : "-"}]
    puts $out "$::env(TRU_CORNER) $check [string map {\\ {}} $endpoint] $slack $start"
  }
}
close $out
