# Proof model of a servo mutant in the block; run.tcl sets TRU_RTL, TRU_MUTANT, TRU_MODEL and TRU_DEFINES
set rtl $::env(TRU_RTL)
set here [file dirname [file normalize [info script]]]
set units [lsort [lsearch -all -inline -not [glob $rtl/*.sv] $rtl/tru_pkg.sv]]
set defines {}
foreach name $::env(TRU_DEFINES) {
  lappend defines -D $name
}

yosys read_slang {*}$defines $rtl/tru_pkg.sv {*}$units $here/clock_gate.sv $::env(TRU_MUTANT) \
  $here/servo_miter.sv $here/proof_top.sv --top proof_top
yosys hierarchy -top proof_top
yosys proc
yosys flatten

# Free values in place of the estimator, the CORDIC and the bus side
# A free value only adds behaviour, so what holds for this model holds for the block.
set free {
  est_job_valid est_job_window est_job_x est_job_y load load_pos load_freq load_clamp load_clamped
  est_phi1 est_phi2 estimator_busy acquire_phase
  cordic_result_valid cordic_result_tag cordic_result_angle cordic_result_mag cordic_busy
  axi_reset reset_request coef_write_start coef_write_addr coef_write_data coef_write_strobe
  coef_read_addr coef_read_data coef kp ki threshold skip freq_min freq_max sync_pattern sam_pattern
  sync_errors sam_errors burst_offset burst_length clear_toggle
}

# Free sample values, decisions and clamps, and the lane 1 choice that the loop's position makes
lappend free slice_sample0 slice_sample1 slice_bit0 slice_bit1 freq_clamp u_interp.two

foreach name $free {
  yosys select -assert-count 1 w:u_tru.$name
  yosys cutpoint w:u_tru.$name
}
yosys memory
yosys opt_clean -purge

# Clock gates become enables of the flops behind them
yosys formalff -declockgate
yosys opt_clean -purge
yosys select -assert-none t:\$dlatch
yosys check -assert

# One clock, power-up values free
yosys formalff -clk2ff -hierarchy -assume
yosys setundef -undriven -anyseq
yosys setundef -anyseq
yosys opt -fast
yosys tee -o $::env(TRU_MODEL).stat stat
yosys write_rtlil $::env(TRU_MODEL)
