# Spare clusters of a finished layout against the record of the spare stage
# Every spare gate and tie net must be as the spare stage made it: master, place, dont_touch and
# the net on each pin. A spare flop may be sized, and its clock, scan enable and chain pins change
# by design, so for a flop only its tie is compared, its clock and scan enable are traced back
# through buffers to the nets that the spare stage gave them, and its chain pins must be connected.
# The same run measures the reach of the clusters and the balance of the chains on the layout.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
set notes {}

proc um {value} { expr {$value / double($::dbu)} }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a net is the given one or is reached from it through buffers alone
proc buffered_from {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set library_cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    if {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Cells
set record [open $spare_record]
set clusters {}
set tie_pins {}
set flops {}
while {[gets $record line] >= 0} {
  lassign $line cluster name master x y orient pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  dict lappend clusters $cluster $inst
  set now_master [[$inst getMaster] getName]
  set sequential [[$inst getMaster] isSequential]
  if {$now_master ne $master} {
    if {$sequential} {
      lappend notes "$name was sized from $master to $now_master"
    } else {
      lappend faults "$name is a $now_master, was a $master"
    }
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || ![$inst isFixed]} {
    lappend faults "$name moved or is no longer fixed"
  }
  if {!$sequential && ![$inst isDoNotTouch]} {
    lappend faults "$name is no longer dont_touch"
  }
  if {$sequential} {
    lappend flops $inst
  }
  foreach pin $pins {
    lassign [split $pin =] term net
    set iterm [$inst findITerm $term]
    set now [$iterm getNet]
    set now_name [expr {$now eq "NULL" ? "-" : [$now getName]}]
    if {[string match spare_c*_low $net]} {
      dict lappend tie_pins $net $name/$term
    }
    if {!$sequential || [string match spare_c*_low $net]} {
      if {$now_name ne $net} {
        lappend faults "$name/$term is on $now_name, was on $net"
      }
    } elseif {$net eq "-"} {
      if {$now eq "NULL"} {
        lappend faults "$name/$term is open, so the flop is not on a chain"
      }
    } elseif {![buffered_from $now $net]} {
      lappend faults "$name/$term is on $now_name, which is not buffered from $net"
    }
  }
}
close $record
if {[dict size $clusters] == 0} {
  flow_error "no spare cells in $spare_record"
}

# Tie nets
# Each must hold exactly its recorded pins, the tie's output among them, so no buffer was put on it.
dict for {net pins} $tie_pins {
  set tie_net [$block findNet $net]
  if {$tie_net eq "NULL"} {
    lappend faults "tie net $net is gone"
    continue
  }
  if {![$tie_net isDoNotTouch]} {
    lappend faults "tie net $net is no longer dont_touch"
  }
  set driver [driver_of $tie_net]
  if {$driver eq "" || ![string match *_tie [$driver getName]]} {
    lappend faults "tie net $net is not driven by its tie cell"
  }
  if {[llength [$tie_net getITerms]] != [llength $pins]} {
    lappend faults "tie net $net has [llength [$tie_net getITerms]] pins, was [llength $pins]"
  }
}

# Flops on the clock tree
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]] == 0} {
      lappend faults "[get_full_name $pin] has no clock"
    }
  }
}

# Chains
# Chain lengths from the stitch's list, each within the balance limit of the chains' mean.
set chain_file [open $spare_chains]
set chain_lengths {}
set spare_positions {}
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position flop
  dict incr chain_lengths $chain
  if {[string match spare_c* $flop]} {
    dict lappend spare_positions $chain $flop
  }
}
close $chain_file
foreach inst $flops {
  if {[lsearch -exact [concat {*}[dict values $spare_positions]] [$inst getName]] < 0} {
    lappend faults "[$inst getName] is on no chain"
  }
}
set lengths [dict values $chain_lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / max(1, [llength $lengths])}]
set chain_lines {}
dict for {chain length} $chain_lengths {
  set spares [expr {[dict exists $spare_positions $chain] ? [llength [dict get $spare_positions $chain]] : 0}]
  lappend chain_lines [format "chain %s: %d flops, %d of them spare, %+.1f%% of the mean" $chain $length $spares \
    [expr {100.0 * ($length - $mean) / $mean}]]
  if {abs($length - $mean) > $spare_chain_balance / 100.0 * $mean} {
    lappend faults "chain $chain holds $length flops, more than $spare_chain_balance% from the mean of [format %.1f $mean]"
  }
}

# Reach and share
set centres {}
dict for {cluster cells} $clusters {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set logic 0
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_c* [$inst getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
if {[um $farthest] > $spare_reach} {
  lappend faults [format "%s stands %.2f um from the nearest cluster, more than %.1f um" $farthest_cell [um $farthest] \
    $spare_reach]
}
set spare_count [llength [concat {*}[dict values $clusters]]]

# Report
set lines [list \
  [format "%d clusters, %d spare cells of %d cells, %.2f%%" [dict size $clusters] $spare_count \
    [expr {$spare_count + $logic}] [expr {100.0 * $spare_count / ($spare_count + $logic)}]] \
  [format "farthest logic cell %s at %.2f um from a cluster" $farthest_cell [um $farthest]] \
  {*}$chain_lines]
foreach note $notes {
  lappend lines "note: $note"
}
foreach fault $faults {
  lappend lines "fault: $fault"
}
set channel [open $spare_report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $faults] > 0} {
  file rename -force $spare_report $spare_report.failed
  flow_error "[llength $faults] faults of the spare cells (see $spare_report.failed)"
}
