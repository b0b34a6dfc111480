# Revision 1.1 on the routed SG13G2 release: the EST_FREQ clamp flag and revision bit from spare cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(TRU_PATCH_POINTS)
source $::env(TRU_ROOT)/eco/common.tcl
eco_expect {clk_reset_inverted 0 read_decode_inverted 0 read_accept_inverted 0}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set clamp [eco_register {u_preamble_est.load_clamp$*}]
set read24 [eco_register {u_axi_regs.s_axi_rdata\[24\]$*}]
set read25 [eco_register {u_axi_regs.s_axi_rdata\[25\]$*}]

# Flag register beside the estimate registers
# The spare flop's reset is tied low and the spare ties are all low, so a spare inverter on its own tie
# releases it.
set flag [eco_gate sg13g2_dfrbpq_1 $clamp {D eco_flag_next Q eco_flag RESET_B eco_flag_release}]
eco_gate sg13g2_inv_1 $flag {Y eco_flag_release}
eco_gate sg13g2_nor2_1 $clamp [list A $patch_point(load_next) B $patch_point(clk_reset) Y eco_flag_open]
eco_gate sg13g2_and2_1 $clamp {A eco_flag B eco_flag_open X eco_flag_kept}
eco_gate sg13g2_or2_1 $clamp [list A $patch_point(clamp_next) B eco_flag_kept X eco_flag_next]

# Read term, merged into the read-data register inputs
eco_gate sg13g2_and2_1 $read25 [list A $patch_point(read_decode) B $patch_point(read_accept) X eco_read]
eco_gate sg13g2_or2_1 $read25 [list A $patch_point(read25_next) B eco_read X eco_read25_next]
eco_connect $read25 D eco_read25_next
eco_gate sg13g2_nand2_1 $read24 {A eco_flag B eco_read Y eco_read24_term_n}
eco_gate sg13g2_inv_1 $read24 [list A $patch_point(read24_next) Y eco_read24_n]
eco_gate sg13g2_nand2_1 $read24 {A eco_read24_n B eco_read24_term_n Y eco_read24_next}
eco_connect $read24 D eco_read24_next

eco_route
eco_report $::env(REPORTS_DIR)/eco_changes.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
