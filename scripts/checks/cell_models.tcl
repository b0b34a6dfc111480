# Kit cell models for gate-level runs, listed in OUT_DIR/cells.f: tclsh cell_models.tcl KIT OUT_DIR

lassign $argv kit out_dir
file mkdir $out_dir
set list [open $out_dir/cells.f w]

switch $kit {
  asap7 {
    # The kit ships RVT models only. The LVT and SLVT cells behave the same, so each threshold
    # gets a copy with its own suffix. The UDPs are guarded by ifdef, so the copies can share them.
    set source_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set files [list asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
      asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v]
    foreach threshold {R L SL} {
      set copy [open $out_dir/asap7_cells_$threshold.v w]
      foreach name $files {
        set file [open $source_dir/$name]
        puts $copy [regsub -all {_ASAP7_75t_R\M} [read $file] _ASAP7_75t_$threshold]
        close $file
      }
      close $copy
      puts $list [file normalize $out_dir/asap7_cells_$threshold.v]
    }
  }
  sg13g2 {
    set source_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    puts $list $source_dir/sg13g2_udp.v
    puts $list $source_dir/sg13g2_stdcell.v
  }
  default {
    puts stderr "unknown kit $kit"
    exit 1
  }
}
close $list
