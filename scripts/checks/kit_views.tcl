# LEF and typical-corner Liberty of each kit

proc kit_views {kit} {
  set platforms $::env(FLOW_HOME)/platforms
  switch $kit {
    asap7 {
      set lib_dir $platforms/asap7/lib/NLDM
      set lefs [list $platforms/asap7/lef/asap7_tech_1x_201209.lef \
        $platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
      set libs {}
      foreach threshold {LVT SLVT} {
        foreach group {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${group}_${threshold}_TT_nldm_211120.lib.gz }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${threshold}_TT_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${threshold}_TT_nldm_220123.lib
      }
      set platform asap7
    }
    sg13g2 {
      set lefs [list $platforms/ihp-sg13g2/lef/sg13g2_tech.lef $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
      set libs [list $platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
      set platform ihp-sg13g2
    }
    default { error "unknown kit $kit" }
  }
  foreach file [concat $lefs $libs] {
    if {![file exists $file]} { error "kit view $file is missing" }
  }
  return [dict create lefs $lefs libs $libs platform_dir $platforms/$platform]
}

proc read_kit_views {kit} {
  set views [kit_views $kit]
  foreach lef [dict get $views lefs] { read_lef $lef }
  foreach lib [dict get $views libs] { read_liberty $lib }
  return $views
}
