# Revision 1.1 on the routed ASAP7 release: the EST_FREQ clamp flag and revision bit from spare cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(TRU_PATCH_POINTS)
source $::env(TRU_ROOT)/eco/common.tcl
eco_expect {clk_reset_inverted 1 read_decode_inverted 0 read_accept_inverted 0}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set clamp [eco_register {u_preamble_est.load_clamp$*}]
set read24 [eco_register {u_axi_regs.s_axi_rdata\[24\]$*}]
set read25 [eco_register {u_axi_regs.s_axi_rdata\[25\]$*}]

# Flag register beside the estimate registers
# The spare flop has only QN, so the flag is kept true at D and read inverted. The release has only the
# inverted clk_reset here.
set flag [eco_gate DFFHQNx1_ASAP7_75t_L $clamp {D eco_flag_next QN eco_flag_n}]
eco_gate NOR2x1_ASAP7_75t_L $clamp [list A eco_flag_n B $patch_point(load_next) Y eco_flag_unloaded]
eco_gate AND2x2_ASAP7_75t_L $clamp [list A eco_flag_unloaded B $patch_point(clk_reset) Y eco_flag_kept]
eco_gate OR2x2_ASAP7_75t_L $clamp [list A $patch_point(clamp_next) B eco_flag_kept Y eco_flag_next]

# Read term, merged into the read-data register inputs
eco_gate NAND2x1_ASAP7_75t_L $read25 [list A $patch_point(read_decode) B $patch_point(read_accept) Y eco_read_n]
eco_gate INVx1_ASAP7_75t_L $read25 [list A $patch_point(read25_next) Y eco_read25_n]
eco_gate NAND2x1_ASAP7_75t_L $read25 {A eco_read25_n B eco_read_n Y eco_read25_next}
eco_connect $read25 D eco_read25_next
eco_gate INVx1_ASAP7_75t_L $read24 [list A $patch_point(read24_next) Y eco_read24_n]
# The flag is launched on clk and captured on aclk, whose leaf here is later than the front-end branch's.
# The spare buffer and an OR gate whose other input stays on its tie give the hold that the path lacks at
# FF with the clocks' arrival allowance, and a margin for timing at the chip level. Both sit at the far
# end of the wire, where the flop's slow edge arrives.
eco_gate BUFx2_ASAP7_75t_L $read24 {A eco_flag_n Y eco_flag_far_n}
eco_gate OR2x2_ASAP7_75t_L $read24 {A eco_flag_far_n Y eco_flag_late_n}
eco_gate OAI21x1_ASAP7_75t_L $read24 {A1 eco_flag_late_n A2 eco_read_n B eco_read24_n Y eco_read24_next}
eco_connect $read24 D eco_read24_next

eco_route
eco_report $::env(REPORTS_DIR)/eco_changes.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
