# Checks that end a stage when they fail

# Constraints
# check_setup warns about every input and output without a delay, every unclocked register and
# every untimed endpoint. Each warning is a failure.
proc check_constraints {file} {
  check_setup -verbose > $file
  set channel [open $file]
  set warnings [regexp -all -inline -line {^Warning:.*$} [read $channel]]
  close $channel
  if {[llength $warnings] > 0} {
    flow_error "check_setup: [join $warnings {; }] (see $file)"
  }
}

# Macros
# Every block instance must be fixed, unturned, inside the core, on the manufacturing grid and
# clear of the others.
proc check_macros {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  set channel [open $file w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    puts $channel "$name [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  foreach fault $faults {
    puts $channel "fault: $fault"
  }
  close $channel
  if {[llength $faults] > 0} {
    flow_error "macros: [join $faults {; }]"
  }
}

# Standard cells
proc check_cells {file} {
  if {[catch {check_placement -verbose -report_file_name $file} result]} {
    flow_error "check_placement: $result (see $file)"
  }
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    flow_error "$unplaced instances are not placed"
  }
}

# Supplies
# Each supply pin of every instance must be on its net, and each net must be one connected grid.
proc check_supplies {nets file} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set channel [open $file w]
  foreach fault $faults {
    puts $channel "unconnected supply pin $fault"
  }
  close $channel
  if {[llength $faults] > 0} {
    flow_error "[llength $faults] supply pins are not connected, such as [lindex $faults 0] (see $file)"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file $file.$net} result]} {
      flow_error "check_power_grid -net $net: $result"
    }
  }
}
