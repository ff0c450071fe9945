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

# The summary counts cells without taps, fillers and decaps, and puts cells, taps and macros over the
# core for the utilization, as sign-off does.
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
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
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

# Clock arrival at a register clock pin, midway between its early and late edge, in ps
proc clock_pin_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Clock pins of the block instances, such as SRAMs
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Clock arrivals at the flops, at the flops on port paths and at the macros, with the slowest edge
# at a clock pin. The reset and scan inputs of a slice reach every flop, so they mark no port path.
proc report_clock_arrivals {file} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells]] {
    set at_port([get_full_name $cell]) 1
  }
  set groups {flops {} port_flops {} macros {}}
  set slowest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
      dict lappend groups flops [clock_pin_arrival $pin]
      if {[info exists at_port($name)]} {
        dict lappend groups port_flops [clock_pin_arrival $pin]
      }
      set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
    }
  }
  foreach pin [macro_clock_pins] {
    dict lappend groups macros [clock_pin_arrival $pin]
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
  }
  set channel [open $file w]
  puts $channel [format "%-12s %6s %8s %8s %8s" group pins min_ps mean_ps max_ps]
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-12s %6d %8.1f %8.1f %8.1f" $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $channel [format "slowest clock pin edge %.1f ps" $slowest]
  close $channel
  print_file $file
}

# Cells that a repair added, by master, with their share of the standard cell area
proc report_added_cells {names_before file} {
  foreach name $names_before {
    set before($name) 1
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set added_area 0.0
  set cell_area 0.0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![info exists before([$inst getName])]} {
      set added_area [expr {$added_area + $area}]
      dict incr masters [$master getName]
    }
  }
  set channel [open $file w]
  dict for {master count} $masters {
    puts $channel "$master $count"
  }
  set line [format "added %d cells, %.1f um2, %.1f%% of %.1f um2 of standard cells" \
    [tcl::mathop::+ 0 {*}[dict values $masters]] $added_area [expr {100.0 * $added_area / $cell_area}] $cell_area]
  puts $channel $line
  close $channel
  puts $line
}

# Setup and hold of each corner of the session
proc report_corners {file} {
  set channel [open $file w]
  puts $channel [format "%-8s %10s %10s %10s %10s" corner setup_ps setup_tns hold_ps hold_tns]
  foreach scene [sta::scenes] {
    puts $channel [format "%-8s %10s %10s %10s %10s" [$scene name] \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  }
  close $channel
  print_file $file
}

proc print_file {file} {
  set channel [open $file]
  puts -nonewline [read $channel]
  close $channel
}
