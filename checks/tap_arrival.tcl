# Clock arrival at the eight slice clock pins, at the slow and fast corners
define_corners ss ff
foreach corner {ss ff} {
  foreach liberty $::env(CHECK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Parasitics
# A routed layout brings its SPEF. A placed one is estimated from the placement with the
# platform's wire values.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Taps
# A tap is the clock pin of a block instance.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend taps "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set taps [lsort -dictionary $taps]
if {[llength $taps] != 8} {
  puts "FAIL found [llength $taps] slice clock pins, not eight"
  exit 1
}

# Arrivals
# Each rising arrival is read early and late. The spread of a corner is the larger of the early
# and the late spreads.
set limit $::env(CHECK_LIMIT_PS)
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-22s %6s %10s %10s" pin corner early_ps late_ps]
set failed 0
foreach corner {ss ff} {
  set early {}
  set late {}
  foreach tap $taps {
    utl::teeStringBegin
    report_arrival -scene $corner -digits 3 [get_pins $tap]
    set text [utl::teeStringEnd]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> tap_early tap_late]} {
      puts "FAIL no rising core_clk arrival at $tap at $corner"
      exit 1
    }
    lappend early $tap_early
    lappend late $tap_late
    puts $report [format "%-22s %6s %10.1f %10.1f" $tap $corner $tap_early $tap_late]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early],
                        [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late])}]
  set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "%s %s tap spread %.1f ps, limit %.1f ps" $verdict $corner $spread $limit]
  puts $report $line
  puts $line
}
close $report
exit [expr {$failed > 0}]
