# Procedures shared by the layout scripts

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  error $message
}

# Tool hooks
# A hook holds settings that only one place-and-route tool knows. The make rules name the folder,
# and a stage without a hook file runs without it.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "hook $name"
    uplevel #0 [list source $file]
  }
}

# Constraints
# OpenSTA only warns when a pattern matches nothing, so the warnings of the read are collected and
# the stage stops on any of them.
proc read_sdc_checked {file} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list read_sdc $file]} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    flow_error "reading $file failed: $result"
  }
  set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*(?:not found|no match|matches no|matched no).*$} $messages]
  if {[llength $unmatched] > 0} {
    flow_error "[llength $unmatched] constraints in $file match nothing: [join $unmatched {; }]"
  }
}

# Pin rows
# Places pins evenly on one edge between two coordinates, each on a free track of the layer, 0.12 um
# long. Tracks used by pins of this edge and their neighbours are skipped, so single pins can be
# placed first.
proc place_edge_pins {names edge layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDefUnits]
  if {$edge eq "west" || $edge eq "east"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set first [expr {int(ceil(($low * $dbu - $origin) / double($step)))}]
  set last [expr {int(floor(($high * $dbu - $origin) / double($step)))}]
  set free {}
  for {set track $first} {$track <= $last} {incr track} {
    if {![info exists ::pin_tracks($edge,$layer,[expr {$track - 1}])] &&
        ![info exists ::pin_tracks($edge,$layer,$track)] &&
        ![info exists ::pin_tracks($edge,$layer,[expr {$track + 1}])]} {
      lappend free $track
    }
  }
  set stride [expr {[llength $free] / double(max(1, [llength $names]))}]
  if {$stride < 2} {
    flow_error "[llength $names] pins do not fit on $layer between $low and $high um of the $edge edge"
  }
  set die [$block getDieArea]
  set length 0.12
  set slot 0
  foreach name $names {
    set index [expr {int(($slot + 0.5) * $stride)}]
    set track [lindex $free $index]
    set position [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]] }
    }
    set width [$tech_layer getWidth]
    set size [expr {$edge in {west east} ? [list $length [expr {$width / double($dbu)}]] : [list [expr {$width / double($dbu)}] $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set ::pin_tracks($edge,$layer,$track) $name
    incr slot
  }
}

# Bus bits in ascending order
proc port_bits {pattern} {
  set ports [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -dictionary $ports
}

# Stage results
proc save_stage {dir name} {
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# The summary counts cells without taps and puts cells, taps and macros over the core for the
# utilization, as sign-off does.
proc report_stage {dir name} {
  set file $dir/$name.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_design_area >> $file
  report_cell_usage >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $file

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set cells 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set lines [list \
    "worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]" \
    "total_negative_slack_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]" \
    "cells $cells" \
    "taps $taps" \
    "cell_area_um2 [format %.1f $cell_area]" \
    "macro_area_um2 [format %.1f $macro_area]" \
    "core_area_um2 [format %.1f $core_area]" \
    "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"]
  set summary [open $dir/$name.summary w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}
