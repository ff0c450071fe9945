# Procedures of the functional ECOs on a routed top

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

# The net that a patch line names, made where it is new. A port meets exactly one buffer in the layout, so a
# new gate reads the buffer's output, as the gates of 1.0 do.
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
      set loads [$net getITerms]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        flow_error "port [lindex $args 0] does not meet exactly one buffer"
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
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

# Reads the patch into the database. New registers become the scan twins of their flops, as the 1.0 scan
# swap made them. Returns the new cells, the new registers and the rewired register pins.
proc apply_patch {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set new_cells {}
  set new_flops {}
  set rewired {}
  set removed {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set words [lassign $line action]
    switch $action {
      cell {
        lassign $words name master_name
        if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
          set master_name SDF${edge}${size}_$suffix
          lappend new_flops [db_name $name]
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
        lappend ::touched_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $kind {*}[lrange $words 3 end]]
        lappend rewired [list [db_name $name] $pin]
      }
      clock {
      }
      remove {
        lappend removed [lindex $words 0]
      }
      default {
        flow_error "unknown patch line: $line"
      }
    }
  }
  close $channel
  return [list $new_cells $new_flops $rewired $removed]
}

# Registers that the patch removes. Each leaves its scan chain, whose next flop takes over its scan input;
# its output nets must have no other load once the dead gates are swept. Writes the chain list without them
# and returns the removed registers with their masters and the chain flops whose scan input changed.
proc remove_chain_flops {names chains_in chains_out} {
  set block [ord::get_db_block]
  set chains {}
  set place [dict create]
  set channel [open $chains_in]
  while {[gets $channel line] >= 0} {
    if {![string match "#*" $line]} {
      lassign $line chain position name
      dict set place $name [list $chain $position]
      dict set chains $chain $position $name
    }
  }
  close $channel

  set entries {}
  foreach name $names {
    set inst [find_inst $name]
    set key [string map {\\[ [ \\] ]} [$inst getName]]
    if {![dict exists $place $key]} {
      flow_error "removed register $name is on no chain"
    }
    lappend entries [concat [dict get $place $key] [list $key]]
  }
  set removed {}
  set neighbours {}
  set gone [dict create]
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $entries]] {
    lassign $entry chain position name
    set inst [find_inst $name]
    set next [expr {$position + 1}]
    if {![dict exists $chains $chain $next]} {
      flow_error "removed register $name ends chain $chain"
    }
    set scan_in [find_iterm $inst SI]
    set chain_net [$scan_in getNet]
    set next_in [find_iterm [find_inst [dict get $chains $chain $next]] SI]
    $next_in disconnect
    $next_in connect $chain_net
    lappend ::touched_nets $chain_net
    if {![dict exists $gone [dict get $chains $chain $next]]} {
      lappend neighbours [dict get $chains $chain $next]
    }
    dict set gone $name 1
  }
  foreach entry $entries {
    set name [lindex $entry 2]
    set inst [find_inst $name]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$net getName]
      } elseif {[$net getSigType] ni {POWER GROUND}} {
        lappend ::touched_nets $net
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $outputs]
    odb::dbInst_destroy $inst
  }
  set kept {}
  foreach name $neighbours {
    if {![dict exists $gone $name]} {
      lappend kept $name
    }
  }
  set neighbours $kept

  set channel [open $chains_out w]
  puts $channel "# chain position flop, from scan_in; QN at position k carries the shifted bit inverted k + 1 times"
  foreach chain [lsort -integer [dict keys $chains]] {
    set index 0
    foreach position [lsort -integer [dict keys [dict get $chains $chain]]] {
      set name [dict get $chains $chain $position]
      if {![dict exists $gone $name]} {
        puts $channel "$chain $index $name"
        incr index
      }
    }
  }
  close $channel
  return [list $removed $neighbours]
}

# Output nets of removed registers: once the dead gates are swept, none may have a load left.
proc check_removed_outputs {removed} {
  set block [ord::get_db_block]
  foreach entry $removed {
    foreach name [lindex $entry 2] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        flow_error "[lindex $entry 0] is removed, but its output $name still has [llength [$net getITerms]] loads"
      }
      odb::dbNet_destroy $net
    }
  }
}

# Dead gates: a gate whose outputs reach no pin and no port is removed with its output nets, until none is
# left. Registers, macros, taps and fill are never swept. Returns the removed cells with their masters.
proc sweep_dead_gates {} {
  set block [ord::get_db_block]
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
          lappend ::touched_nets [$iterm getNet]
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
  return $swept
}

# Placement targets: each new cell goes to the mean of the pins that it connects to, found again a few times
# so that cells that only see each other settle between their fixed neighbours.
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

proc place_at_targets {new_cells} {
  set block [ord::get_db_block]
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
  foreach name $new_cells {
    if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
      flow_error "new cell $name connects to nothing placed"
    }
  }
}

# Scan of the new registers: each goes on the chain ahead of the nearest chain flop of its own module, which
# is on the module's clock, and takes that flop's scan enable and clock net, the nearest leaf of the tree.
# With per_leaf above 0, a leaf takes at most that many new registers, and a register goes to the nearest
# chain flop on a leaf with room. Returns the chain inserts and the chain flops whose scan input changed.
proc stitch_new_flops {new_flops chains_path chains_out {per_leaf 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set chains {}
  set channel [open $chains_path]
  while {[gets $channel line] >= 0} {
    if {![string match "#*" $line]} {
      lappend chains $line
    }
  }
  close $channel

  set inserts {}
  set neighbours {}
  set leaf_loads [dict create]
  foreach name $new_flops {
    set flop [$block findInst $name]
    set module [string range $name 0 [string last . $name]]
    set fx [[$flop getBBox] xMin]
    set fy [[$flop getBBox] yMin]
    set nearest {}
    set best 1e18
    foreach entry $chains {
      lassign $entry chain position neighbour_name
      if {$module eq "" || [string first $module $neighbour_name] != 0} {
        continue
      }
      set neighbour [$block findInst $neighbour_name]
      if {$neighbour eq "NULL"} {
        flow_error "chain flop $neighbour_name is not in the database"
      }
      if {$per_leaf > 0} {
        set leaf [[[find_iterm $neighbour CLK] getNet] getName]
        if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= $per_leaf} {
          continue
        }
      }
      set nx [[$neighbour getBBox] xMin]
      set ny [[$neighbour getBBox] yMin]
      set gap [expr {abs($fx - $nx) + abs($fy - $ny)}]
      if {$gap < $best} {
        set best $gap
        set nearest $entry
      }
    }
    if {$nearest eq {}} {
      flow_error "no chain flop of module $module for $name"
    }
    lassign $nearest chain position neighbour_name
    set neighbour [$block findInst $neighbour_name]
    dict incr leaf_loads [[[find_iterm $neighbour CLK] getNet] getName]
    foreach pin {SE CLK} {
      set net [[find_iterm $neighbour $pin] getNet]
      [find_iterm $flop $pin] connect $net
      lappend ::touched_nets $net
    }
    set scan_in [find_iterm $neighbour SI]
    set chain_net [$scan_in getNet]
    lappend ::touched_nets $chain_net
    $scan_in disconnect
    [find_iterm $flop SI] connect $chain_net
    set output [[find_iterm $flop QN] getNet]
    $scan_in connect $output
    lappend ::touched_nets $output
    lappend inserts [list $chain $position $name]
    lappend neighbours $neighbour_name
    puts "$name goes on chain $chain ahead of $neighbour_name, [expr {$best / double($dbu)}] um away, clock net [[[find_iterm $flop CLK] getNet] getName]"
  }
  # Chain list of the ECO. A later flop ahead of the same neighbour goes between the earlier one and the
  # neighbour, so inserts are listed in their order ahead of it.
  set channel [open $chains_out w]
  puts $channel "# chain position flop, from scan_in; QN at position k carries the shifted bit inverted k + 1 times"
  set shift [dict create]
  foreach entry $chains {
    lassign $entry chain position name
    if {![dict exists $shift $chain]} {
      dict set shift $chain 0
    }
    foreach insert $inserts {
      lassign $insert insert_chain insert_position insert_name
      if {$insert_chain == $chain && $insert_position == $position} {
        puts $channel "$chain [expr {$position + [dict get $shift $chain]}] $insert_name"
        dict incr shift $chain
      }
    }
    puts $channel "$chain [expr {$position + [dict get $shift $chain]}] $name"
  }
  close $channel
  return [list $inserts $neighbours]
}
