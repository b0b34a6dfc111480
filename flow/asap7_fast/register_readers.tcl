# Registers of a clock domain that a register reaches through logic alone, by their data pins
source $::env(TRU_ROOT)/flow/common/clock_root.tcl

proc register_readers {register domain} {
  set found {}
  set seen [dict create]
  set frontier [list $register]
  while {[llength $frontier]} {
    set onward {}
    foreach driver $frontier {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$cell getName]]} continue
          dict set seen [$cell getName] 1
          if {![[$cell getMaster] isSequential]} {
            lappend onward $cell
          } elseif {[[$load getMTerm] getName] eq "D" && [clock_root [$cell findITerm CLK]] eq $domain} {
            lappend found $cell
          }
        }
      }
    }
    set frontier $onward
  }
  return $found
}

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
