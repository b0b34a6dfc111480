# The flow's cut resistances against those of the sign-off extraction: tclsh signoff_cuts.tcl CUTS_TCL PARASITICS_DIR
# PARASITICS_DIR is the parasitics folder of a sign-off run, which keeps the extraction script of each corner.

lassign $argv cuts_file folder
if {[llength $argv] != 2} {
  puts "usage: tclsh signoff_cuts.tcl CUTS_TCL PARASITICS_DIR"
  exit 1
}

proc fail {message} {
  puts "CUTS FAIL: $message"
  exit 1
}

# Flow values
if {![file readable $cuts_file]} { fail "no file $cuts_file" }
set reader [interp create]
if {[catch {$reader eval [list source $cuts_file]} message]} { fail "$cuts_file: $message" }
if {[catch {$reader eval {set signoff_cuts}} signoff_cuts] || [catch {dict size $signoff_cuts} count] || !$count} {
  fail "$cuts_file sets no dict signoff_cuts"
}
interp delete $reader

# Sign-off values
set scripts [lsort [glob -nocomplain -directory $folder *.tcl]]
if {![llength $scripts]} { fail "no extraction script in $folder" }

set differing {}
foreach script $scripts {
  set file [open $script]
  set lines [regexp -all -inline -line {^set ::so::cuts \[list (.*)\]$} [read $file]]
  close $file
  if {[llength $lines] != 2 || [catch {llength [lindex $lines 1]} words] || $words % 2} {
    fail "$script sets the cut resistances in no line that this check reads"
  }
  set theirs [lindex $lines 1]

  puts "[file tail $script]: layer, flow, sign-off (ohm)"
  set layers [lsort -unique [concat [dict keys $signoff_cuts] [dict keys $theirs]]]
  foreach layer $layers {
    set ours [expr {[dict exists $signoff_cuts $layer] ? [dict get $signoff_cuts $layer] : "-"}]
    set signoff [expr {[dict exists $theirs $layer] ? [dict get $theirs $layer] : "-"}]
    set verdict ""
    if {![string is double -strict $ours] || ![string is double -strict $signoff] || $ours != $signoff} {
      set verdict "  differs"
      lappend differing $layer
    }
    puts [format "  %-4s %6s %6s%s" $layer $ours $signoff $verdict]
  }
}

if {[llength $differing]} { fail "$cuts_file and the sign-off extraction differ on [lsort -unique $differing]" }
puts "CUTS PASS: the [dict size $signoff_cuts] cut layers of $cuts_file as in [join [lmap script $scripts {file tail $script}] {, }]"
