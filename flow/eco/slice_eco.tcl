# Drop-flag ECO on the routed 1.0 slice
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set eco_dir $::env(ECO_LAYOUT_DIR)
set eco_reports $::env(ECO_REPORT_DIR)
file mkdir $eco_dir $eco_reports

set ::clock_tree_built 1
read_slice_constraints

# Start state
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Names in the patch are those of the netlist, and the database escapes their brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    flow_error "no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net that a patch line names, made where it is new
proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
        lappend ::touched_nets $net
      }
      return $net
    }
    inst {
      set net [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        flow_error "no port [lindex $args 0]"
      }
      set net [$bterm getNet]
    }
    default {
      flow_error "the patch names a $kind net, which this script does not connect"
    }
  }
  if {$net eq "NULL"} {
    flow_error "the patch reads an unconnected pin: $kind $args"
  }
  lappend ::touched_nets $net
  return $net
}

# Patch
# The patch from flow/eco/cone_patch.py adds the changed registers' cones of the resynthesised netlist.
set touched_nets {}
set new_cells {}
set new_flops {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [lassign $line action]
  switch $action {
    cell {
      lassign $words name master_name
      # A new register becomes the scan twin of its flop, as the 1.0 scan swap made them.
      if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
        set master_name SDF${edge}${size}_$suffix
        lappend new_flops $name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_error "no master $master_name"
      }
      odb::dbInst_create $block $master [db_name $name]
      lappend new_cells [db_name $name]
    }
    connect {
      lassign $words name pin kind
      [find_iterm [find_inst $name] $pin] connect [patch_net $kind {*}[lrange $words 3 end]]
    }
    rewire {
      lassign $words name pin kind
      set iterm [find_iterm [find_inst $name] $pin]
      lappend touched_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $kind {*}[lrange $words 3 end]]
    }
    clock {
    }
    default {
      flow_error "unknown patch line: $line"
    }
  }
}
close $channel
puts "patch: [llength $new_cells] cells, [llength $new_flops] of them registers"

# Dead gates
# A gate whose outputs reach no pin and no port is removed with its output nets, until none is left.
# Registers, macros, taps and fill are never swept.
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set outputs {}
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        lappend outputs $net
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set read 1
        }
      }
    }
    if {$read || [llength $outputs] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
    lappend swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    set sweeping 1
  }
}
puts "swept [llength $swept] dead gates"

# Placement targets
# Each new cell goes to the mean of the pins that it connects to, found again a few times so that cells
# that only see each other settle between their fixed neighbours.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
  }
  return [list $x $y]
}

set core [$block getCoreArea]
foreach round {1 2 3 4 5 6} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set center [pin_center $other]
        if {$center ne {}} {
          lappend xs [lindex $center 0]
          lappend ys [lindex $center 1]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    set row [[$inst getMaster] getHeight]
    set y [expr {[$core yMin] + $row * round(double($y - [$core yMin]) / $row)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Room for the new cells
# Fill and decap cells in a new cell's row and within 1 um of its target are taken out, which leaves the
# placer room for each cell near its target. The rest of the fill stays.
set targets {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "NONE"} {
    flow_error "new cell $name connects to nothing placed"
  }
  set box [$inst getBBox]
  lappend targets [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] + 1}] [expr {[$box xMax] + $dbu}] \
    [expr {[$box yMax] - 1}]]
}
set removed_fill {}
foreach other [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
    continue
  }
  set box [$other getBBox]
  foreach target $targets {
    lassign $target x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend removed_fill [list [$other getName] [[$other getMaster] getName]]
      odb::dbInst_destroy $other
      break
    }
  }
}
puts "took out [llength $removed_fill] fill cells"

# Legal places
# Every cell of the 1.0 layout is locked, so the placer moves only the new cells.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Scan and clock of the new registers
# A new register goes on the chain ahead of the nearest chain flop, and takes that flop's scan enable
# and clock net, which is the nearest leaf of the slice's tree.
set chains {}
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
  if {![string match "#*" $line]} {
    lappend chains $line
  }
}
close $channel

proc distance {a b} {
  set ax [[$a getBBox] xMin]
  set ay [[$a getBBox] yMin]
  set bx [[$b getBBox] xMin]
  set by [[$b getBBox] yMin]
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain_inserts {}
foreach name $new_flops {
  set flop [find_inst $name]
  set nearest {}
  set best 1e18
  foreach entry $chains {
    lassign $entry chain position neighbour_name
    set neighbour [$block findInst $neighbour_name]
    if {$neighbour eq "NULL"} {
      flow_error "chain flop $neighbour_name is not in the database"
    }
    set gap [distance $flop $neighbour]
    if {$gap < $best} {
      set best $gap
      set nearest $entry
    }
  }
  lassign $nearest chain position neighbour_name
  set neighbour [$block findInst $neighbour_name]
  foreach pin {SE CLK} {
    set net [[find_iterm $neighbour $pin] getNet]
    [find_iterm $flop $pin] connect $net
    lappend touched_nets $net
  }
  set scan_in [find_iterm $neighbour SI]
  set chain_net [$scan_in getNet]
  lappend touched_nets $chain_net
  $scan_in disconnect
  [find_iterm $flop SI] connect $chain_net
  set output [[find_iterm $flop QN] getNet]
  $scan_in connect $output
  lappend chain_inserts [list $chain $position $name]
  puts "[$flop getName] goes on chain $chain ahead of $neighbour_name, [expr {$best / double($dbu)}] um away, clock net [[[find_iterm $flop CLK] getNet] getName]"
}

# Chain list of the ECO
set channel [open $eco_dir/scan_chains.txt w]
puts $channel "# chain position flop, from scan_in; QN at position k carries the shifted bit inverted k + 1 times"
foreach entry $chains {
  lassign $entry chain position name
  set shift 0
  foreach insert $chain_inserts {
    lassign $insert insert_chain insert_position insert_name
    if {$insert_chain == $chain && $insert_position == $position} {
      puts $channel "$chain [expr {$position + $shift}] [db_name $insert_name]"
    }
    if {$insert_chain == $chain && $insert_position <= $position} {
      incr shift
    }
  }
  puts $channel "$chain [expr {$position + $shift}] $name"
}
close $channel
global_connect

# Timing on estimated wires
# The new cells' nets have no wires yet, so this is only a first look. The routed and extracted timing
# decides whether a repair round follows.
estimate_parasitics -placement
report_corners $eco_reports/eco_placed.corners

# Locks off again
foreach inst [$block getInsts] {
  if {[info exists status([$inst getName])]} {
    $inst setPlacementStatus $status([$inst getName])
  }
}

# Routing of the touched nets
# Only the nets whose pins changed lose their wires. The router routes them again and leaves the rest.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName} name]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $rerouted] nets to route again"
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $eco_reports/eco_route_drc.rpt -verbose 1

# Fill around the new cells
filler_placement -prefix ECO_FILLER_ {DECAP* FILLER*}
global_connect
check_placement -verbose
check_cells $eco_reports/eco_cells_check.rpt
check_supplies {VDD VSS} $eco_reports/eco_supplies.rpt

# Record of the change
set channel [open $eco_reports/eco_changes.rpt w]
foreach name [lsort $new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    puts $channel "added $name [[$inst getMaster] getName]"
  }
}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach entry $swept {
  puts $channel "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $removed_fill {
  puts $channel "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name [lsort $rerouted] {
  puts $channel "rerouted $name"
}
close $channel

write_db $eco_dir/route.odb
write_def $eco_dir/route.def
