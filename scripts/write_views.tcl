# Hand-off views of a routed block
read_db $::env(TRU_ODB)
set out $::env(TRU_OUT)

# Liberty of one corner
# Each corner has a session of its own, since with several corners loaded every view gets the slow
# corner's clock-to-output. The SDC has no set_driving_cell, which would add the port driver to every arc.
if {[info exists ::env(TRU_CORNER)]} {
  foreach lib $::env(TRU_LIBS) { read_liberty $lib }
  read_spef $out/tru.spef
  set ::clock_tree_built 1
  read_sdc $::env(TRU_SDC)
  write_timing_model -library_name tru_$::env(TRU_CORNER) $out/tru_$::env(TRU_CORNER).lib
  exit
}

# Constraints of one mode as read, with clocks propagated and budgets from the built tree
if {[info exists ::env(TRU_MODE)]} {
  foreach lib $::env(TRU_LIBS) { read_liberty $lib }
  read_spef $out/tru.spef
  set ::clock_tree_built 1
  read_sdc $::env(TRU_SDC)
  write_sdc $out/tru_$::env(TRU_MODE).sdc
  exit
}

# Abstract, netlist and parasitics
write_abstract_lef -bloat_occupied_layers $out/tru.lef
write_verilog $out/tru.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRU_RCX)
write_spef $out/tru.spef
