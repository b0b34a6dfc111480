# A saved stage of the layout as DEF and Verilog
read_db $::env(TRU_ODB)
write_def $::env(TRU_DEF)
write_verilog $::env(TRU_VERILOG)
