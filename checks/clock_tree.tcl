# Insertion delay, skew and clock-path slew of the core clock across both levels
set check clock_tree
set propagated 1
source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set clock_name [required FLAT_CLOCK]
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  fail "no clock $clock_name in $sdc"
}
set misses {}
if {$unclocked > 0} {
  lappend misses "$unclocked registers without a clock"
}

# Arrival at every flop
# Insertion is the latest arrival of the rising clock edge at a flop's clock pin, and skew the spread
# of those arrivals. Register files are left out, since the targets name flops.
set arrivals {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile_* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  fail "no flop on $clock_name"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "\nLatest arrivals, $label"
foreach entry [lrange [lreverse $arrivals] 0 9] {
  puts [format "  %8.1f ps  %s" {*}$entry]
}
puts "Earliest arrivals, $label"
foreach entry [lrange $arrivals 0 9] {
  puts [format "  %8.1f ps  %s" {*}$entry]
}

puts ""
puts [format "flops %d on %s, $label" [llength $arrivals] $clock_name]
puts [format "insertion %8.1f ps at %s (limit %.0f)" $latest $latest_pin $insertion_limit]
puts [format "skew      %8.1f ps, earliest %.1f ps at %s (limit %.0f)" $skew $earliest $earliest_pin $skew_limit]
if {$latest > $insertion_limit} {
  lappend misses "insertion [format %.1f $latest] ps"
}
if {$skew > $skew_limit} {
  lappend misses "skew [format %.1f $skew] ps"
}

# Clock-path slew
# Any constraint file of either level may limit the slew on clock paths. Every pin of every clock
# net then counts, which takes in buffers, gates, muxes and the clock pins of flops and macros.
set limits {}
foreach file [required FLAT_LIMIT_SDCS] {
  set handle [open [readable $file]]
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {![regexp {set_max_transition} $line] || ![regexp -- {-clock_path} $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s} "$line " -> value]} {
      fail "$file: unread slew limit: $line"
    }
    lappend limits $value $file
  }
  close $handle
}
if {[llength $limits] == 0} {
  puts "no constraint file limits the clock-path slew"
} else {
  set limit [tcl::mathfunc::min {*}[dict keys $limits]]
  set slews {}
  foreach pin [get_pins -quiet -of_objects [sta::find_all_clk_nets]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew [get_full_name $pin]]
  }
  if {[llength $slews] == 0} {
    fail "no pins on the clock nets"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      lappend over $entry
    }
  }
  puts [format "clock-path slew: %d pins, worst %.1f ps at %s (limit %.1f from %s)" [llength $slews] \
    {*}[lindex $slews 0] $limit [dict get $limits $limit]]
  foreach entry [lrange $over 0 9] {
    puts [format "  %8.1f ps  %s" {*}$entry]
  }
  if {[llength $over] > 0} {
    lappend misses "[llength $over] clock pins over the slew limit"
  }
}

# Result
if {[llength $misses] > 0} {
  puts "FAIL clock_tree $label: [join $misses {, }]"
  exit 1
}
if {$estimate} {
  puts "ESTIMATE: $label meets on placed netlists without a tree, which is not a pass"
  exit 2
}
puts "PASS clock_tree $label"
