# Synthesis of tru with gatesyn: gatesyn tools/synth.tcl KIT OUT_DIR SDC THREADS RTL_FILES...
lassign $argv kit out_dir sdc threads
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms
file mkdir $out_dir
set_thread_count $threads

# Libraries at the slow corner
# ASAP7 maps to LVT. SLVT cells are read second so that they stand only on paths that LVT can't close,
# and they count as larger than their LVT twins so that they stay there.
if {$kit eq "asap7"} {
  set lib_dir $platform/asap7/lib/NLDM
  foreach vt {L SL} {
    set tag [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_SL DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*}
  set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
  set_layout_estimate -figures {leak_price 0.3}
} else {
  set lib_dir $platform/ihp-sg13g2/lib
  read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_lef $platform/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $platform/ihp-sg13g2/lef/sg13g2_stdcell.lef
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl[hl]* sg13g2_dfrbp_2}
  set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
}

# Design
# Registers keep their names and are never merged or dropped as constant, so that the sign-off RTL
# comparison can pair them, and a register never holds its complement.
read_rtl -top tru {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n aresetn}
link_design tru

# Clock gates are instantiated by the wrapper and kept even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/tru.v
