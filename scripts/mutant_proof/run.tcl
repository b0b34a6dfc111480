# Proof that the surviving burst A mutant changes no output; make check-burst-mutant sets TRU_RTL and TRU_OUT

source [file dirname [info script]]/../checks/common.tcl

need_env {TRU_RTL TRU_OUT}
set rtl [file normalize $::env(TRU_RTL)]
set out [file normalize $::env(TRU_OUT)]
set here [file dirname [file normalize [info script]]]
need_files [list $rtl/tru_pkg.sv $rtl/tru_servo.sv]
file delete -force $out
file mkdir $out

# Induction length, and the base case one step longer. The checks start at edge 10, so
# the induction must span more than ten edges. The search for a difference goes to edge 60.
# A task that runs out of time gives no verdict and fails the check.
set depth 11
set search_depth 60
set timeout [env_or TRU_TIMEOUT 900]

# The first-bit term of each burst and its mutants in burst A (k = 0). The survivor must be
# proved, and the other two, which reach the burst results, must fail with a difference.
set term {~burst_empty & (gate_offset[k] == 12'd0)}
set mutants {
  survivor {((k == 0) | ~burst_empty) & (gate_offset[k] == 12'd0)}
  offset   {~burst_empty & ((k == 0) | (gate_offset[k] == 12'd0))}
  empty    {((k != 0) & ~burst_empty) & (gate_offset[k] == 12'd0)}
}

# The mutant copy differs from the servo in its name and in the one line of the term
proc write_mutant {source path term change} {
  set lines [split [read_text $source] \n]
  set hits {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set text [lindex $lines $index]
    if {[string first "assign in1 = " $text] >= 0 && [string first $term $text] >= 0} {
      lappend hits $index
    }
  }
  if {[llength $hits] != 1} {
    puts "CHECK FAIL: the term is on [llength $hits] lines of $source, not one"
    exit 1
  }
  set index [lindex $hits 0]
  lset lines $index [string map [list $term $change] [lindex $lines $index]]
  set header [lsearch -exact $lines "module tru_servo"]
  if {$header < 0} {
    puts "CHECK FAIL: no module header in $source"
    exit 1
  }
  lset lines $header "module tru_servo_mutant"
  write_lines $path $lines
  return [lindex $lines $index]
}

proc build_model {dir name mutant defines} {
  set ::env(TRU_RTL) $::rtl
  set ::env(TRU_MUTANT) $mutant
  set ::env(TRU_MODEL) $dir/$name.il
  set ::env(TRU_DEFINES) $defines
  return [run "yosys -q -l $dir/$name.log -c $::here/model.tcl > /dev/null"]
}

proc write_task {path mode depth engine model} {
  write_lines $path [list {[options]} "mode $mode" "depth $depth" "timeout $::timeout" {} {[engines]} $engine {} \
    {[script]} "read_rtlil [file tail $model]" {prep -top proof_top} {} {[files]} $model]
}

# Runs one task of the formal front end and returns its log
proc run_task {dir name} {
  set start [clock seconds]
  run "sby -f $dir/$name.sby > $dir/$name.out 2>&1"
  set seconds [expr {[clock seconds] - $start}]
  puts "$name: $seconds s"
  return [read_text $dir/$name/logfile.txt]
}

set failures 0
set results {}
foreach {name change} $mutants {
  set dir $out/$name
  file mkdir $dir
  set line [write_mutant $rtl/tru_servo.sv $dir/tru_servo_mutant.sv $term $change]
  puts "$name: [string trim $line]"
  if {[build_model $dir proof $dir/tru_servo_mutant.sv {}]} {
    puts "$name: no model (see $dir/proof.log)"
    incr failures
    continue
  }

  # Base case and induction
  write_task $dir/base.sby bmc [expr {$depth + 1}] {abc bmc3} $dir/proof.il
  write_task $dir/induction.sby prove $depth {smtbmc --induction yices} $dir/proof.il
  set base [run_task $dir base]
  set induction [run_task $dir induction]
  set base_passed [regexp -line {DONE \(PASS, rc=0\)$} $base]
  set induction_passed [regexp -line {returned pass for induction$} $induction]
  set proved [expr {$base_passed && $induction_passed}]
  puts "$name: base case [expr {$base_passed ? "passed" : "not passed"}],\
    induction [expr {$induction_passed ? "passed" : "not passed"}]"

  if {$name eq "survivor"} {
    if {$proved} {
      lappend results "$name proved"
    } else {
      puts "$name: not proved, see $dir"
      incr failures
    }
    continue
  }

  # A mutant that reaches the results must fail the proof and show a difference at the servo's outputs
  if {$proved} {
    puts "$name: proved, but it changes the burst results"
    incr failures
  }
  if {[build_model $dir miter $dir/tru_servo_mutant.sv MITER_ONLY]} {
    puts "$name: no miter model (see $dir/miter.log)"
    incr failures
    continue
  }
  write_task $dir/search.sby bmc $search_depth {abc bmc3} $dir/miter.il
  set search [run_task $dir search]
  if {[regexp -line {failed assertion .* step (\d+)$} $search -> step] && [regexp -line {DONE \(FAIL, rc=2\)$} $search]} {
    lappend results "$name differs at edge $step"
    puts "$name: outputs differ at edge $step, trace $dir/search/engine_0/trace.vcd"
  } else {
    puts "$name: no difference found in $search_depth edges"
    incr failures
  }
}

if {$failures} {
  puts "BURST MUTANT FAIL ($failures failures; [join $results {, }])"
  exit 1
}
puts "BURST MUTANT PASS ([join $results {, }])"
