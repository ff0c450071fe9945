# Setup and hold across both levels
set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# Slack
set results {}
foreach {side flag} {setup -max hold -min} {
  set wns [worst_slack $flag]
  set tns [total_negative_slack $flag]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "no $side slack"
  }
  lappend results $side $wns $tns
}

puts "\nWorst setup paths, $label"
report_checks -path_delay max -fields {slew capacitance} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
puts "\nWorst hold paths, $label"
report_checks -path_delay min -fields {slew capacitance} -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1

# Result
set misses {}
puts ""
puts "flat timing $label: $top with [llength $instances] copies of $block, $stage"
foreach {side wns tns} $results {
  puts [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $side $wns $tns]
  if {$wns < 0} {
    lappend misses "$side WNS [format %.1f $wns] ps"
  }
}
if {$unclocked > 0} {
  lappend misses "$unclocked registers without a clock"
}
if {[llength $misses] > 0} {
  puts "FAIL flat_timing $label: [join $misses {, }]"
  exit 1
}
if {$estimate} {
  puts "ESTIMATE: $label meets on estimates only, which is not a pass"
  exit 2
}
puts "PASS flat_timing $label"
