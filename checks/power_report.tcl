# Power of both levels under one activity window
set check idle_power
source [file join [file dirname [info script]] flat_design.tcl]

read_saif -scope [required POWER_SCOPE] [readable [required POWER_SAIF]]

# Pins with activity of their own
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set total 0
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    fail "unread activity annotation line: $line"
  }
  incr total $count
  if {$source eq "unannotated"} {
    incr unannotated $count
  }
}
puts "activity annotated [expr {$total - $unannotated}] of $total pins"

report_power
report_power -format json > [required POWER_JSON]
