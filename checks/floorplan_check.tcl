# Floorplan and scan targets of the placed slice, read from its DEF
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets
set utilization_target 53.0
set chain_count 4
set chain_balance 10.0
set pin_layers {M4 M5}
set top_layer M5
set supply_layer M5
set channel_width 7.5
set keep_out 1.0
set north_gap 0.048

set passed 0
set failed 0
proc result {name faults figure} {
  if {[llength $faults] == 0} {
    puts "PASS $name $figure"
    incr ::passed
  } else {
    puts "FAIL $name $figure: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
    incr ::failed
  }
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# Utilization
# Cells, taps and macros over the core, without fill and decap cells. The figure grows in the later
# stages, so a placed slice already over the routed target fails, and so does a routed one.
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set faults {}
if {$utilization > $utilization_target} {
  lappend faults "over the routed target of $utilization_target%"
}
result utilization $faults [format "%.1f%% of the core (%.0f um2 of %.0f um2)" $utilization \
  [expr {$area / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]

# Macros
# Each register file stands unturned along the north edge, so every pin of it faces west.
set faults {}
if {[llength $macros] != 4} {
  lappend faults "[llength $macros] macros, 4 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$core yMax] - [$box yMax] > $north_gap * $dbu || [$box yMax] > [$core yMax]} {
    lappend faults "$name ends [um [expr {[$core yMax] - [$box yMax]}]] um below the core's north edge"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] != 0} {
          lappend faults "[$mterm getName] of [[$inst getMaster] getName] is not on its west edge"
        }
      }
    }
  }
}
result macro_orientation $faults "[llength $macros] macros"

# Keep-outs
# A pin channel clear of other macros on the west side of each macro, a soft placement blockage over
# it, and no cell within the keep-out around any macro.
set faults {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set channel_west [expr {[$box xMin] - round($channel_width * $dbu)}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > $channel_west && [$other_box xMin] < [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend faults "the pin channel of [$inst getName] is [um [expr {[$box xMin] - [$other_box xMax]}]] um wide"
    }
  }
  set covered 0
  foreach blockage $soft {
    if {[$blockage xMin] <= $channel_west && [$blockage xMax] >= [$box xMin] &&
        [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "no soft blockage over the pin channel of [$inst getName]"
  }
  set margin [expr {round($keep_out * $dbu)}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $margin && [$cell_box xMin] < [$box xMax] + $margin &&
        [$cell_box yMax] > [$box yMin] - $margin && [$cell_box yMin] < [$box yMax] + $margin} {
      lappend faults "[$cell getName] lies within $keep_out um of [$inst getName]"
    }
  }
}
result keep_outs $faults "[llength $soft] soft blockages, keep-out $keep_out um, channels $channel_width um"

# Pin sides
# Every signal pin lies on the west edge on M4 or M5. The clock is at the middle of the edge, the
# descriptor input in the south half and the record output in the north half.
set faults {}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name has no pin shape"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] != [$die xMin]} {
        lappend faults "$name is not on the west edge"
      }
      if {$layer ni $pin_layers} {
        lappend faults "$name is on $layer"
      }
      if {$name eq "core_clk" && abs($centre - $middle) > 0.5 * $dbu} {
        lappend faults "core_clk is [um [expr {$centre - $middle}]] um from the middle of the edge"
      }
      if {[string match in_* $name] && $centre > $middle} {
        lappend faults "$name is in the north half"
      }
      if {[string match out_* $name] && $centre < $middle} {
        lappend faults "$name is in the south half"
      }
    }
  }
}
result pin_sides $faults "$signal_pins signal pins"

# Routing layers
# The flow's signal layers and every supply shape stay on M1 to M5, and the supply pins are on M5.
set faults {}
set settings [open $::env(CHECK_SETTINGS)]
set signal_layers {}
foreach line [split [read $settings] \n] {
  if {[lindex $line 0] eq "signal_layers"} {
    set signal_layers [lrange $line 1 2]
  }
}
close $settings
if {[llength $signal_layers] != 2} {
  lappend faults "the flow's settings give no signal layers"
} elseif {[layer_level [lindex $signal_layers 1]] > [layer_level $top_layer]} {
  lappend faults "signals are routed up to [lindex $signal_layers 1]"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "no net $name"
    continue
  }
  set supply_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend faults "a $name pin is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$supply_pins == 0} {
    lappend faults "$name has no pins"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > [layer_level $top_layer]} {
        lappend faults "$name has a shape on [$layer getName]"
        break
      }
    }
  }
}
result routing_layers $faults "signals on [join $signal_layers -], supply pins on $supply_layer"

# Scan chains
# Each chain runs from scan_in[i] through scan flops, and any buffers or inverters between them, to
# scan_out[i]. Every scan flop is on exactly one chain, and each chain passes an even number of
# inversions, since a flop inverts the bit it shifts.
proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

# The next chain element behind a net, through repeaters: SI pins and scan outputs
proc chain_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[is_repeater $inst]} {
      set step [string match *INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

set faults {}
set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
array set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "no scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  while {1} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain splits or ends after $length flops ([llength $loads] next elements)"
      break
    }
    lassign [lindex $loads 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at [$object getName]"
      }
      break
    }
    if {[info exists on_chain([$object getName])]} {
      lappend faults "[$object getName] is on chain $on_chain([$object getName]) and chain $chain"
      break
    }
    set on_chain([$object getName]) $chain
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$inversions % 2} {
    lappend faults "chain $chain inverts"
  }
  lappend lengths $length
}
if {[array size on_chain] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [array size on_chain]}] of $scan_flops scan flops are on no chain"
}

# Every scan enable pin hangs on the scan_en port through buffers alone.
array set enabled {}
set scan_enable [$block findBTerm scan_en]
set pending [expr {$scan_enable eq "NULL" ? {} : [list [$scan_enable getNet] 0]}]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inversions]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
      set enabled([$inst getName]) 1
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inversions + [string match *INV* [[$inst getMaster] getName]]}]
        }
      }
    }
  }
}
if {[array size enabled] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [array size enabled]}] of $scan_flops scan flops have no scan enable from scan_en"
}
result scan_chains $faults "[llength $lengths] chains of [join $lengths {, }] flops"

# Chain balance
# Where the top goes on with the slice's chains, CHECK_TOP_CHAINS names the top's chain report, and
# port chain c runs through chain c mod 4 of slice copy c / 4 for the first CHECK_BLOCK_COPIES copies,
# then through its top part. The port chains of CHECK_BALANCED_CHAINS (FIRST-LAST, all on one clock)
# must then each hold within chain_balance percent of their mean. Without a top report the slice's
# chains are judged alone, as above.
if {[info exists ::env(CHECK_TOP_CHAINS)]} {
  set faults {}
  set top_parts {}
  set channel [open $::env(CHECK_TOP_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\d+) \d+ \S+$} $line -> chain]} {
      close $channel
      error "unread line in $::env(CHECK_TOP_CHAINS): $line"
    }
    dict incr top_parts $chain
  }
  close $channel
  lassign [split $::env(CHECK_BALANCED_CHAINS) -] first last
  set totals {}
  for {set port $first} {$port <= $last} {incr port} {
    set total [expr {[dict exists $top_parts $port] ? [dict get $top_parts $port] : 0}]
    if {$port < $::env(CHECK_BLOCK_COPIES) * $chain_count} {
      incr total [lindex $lengths [expr {$port % $chain_count}]]
    }
    dict set totals $port $total
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $totals]] / double([dict size $totals])}]
  dict for {port total} $totals {
    if {abs($total - $mean) > $chain_balance / 100.0 * $mean} {
      lappend faults "port chain $port holds $total flops, [format %.1f [expr {100.0 * ($total / $mean - 1)}]]% from the mean"
    }
  }
  result scan_balance $faults "port chains $first to $last of [tcl::mathfunc::min {*}[dict values $totals]] to\
    [tcl::mathfunc::max {*}[dict values $totals]] flops, mean [format %.1f $mean], at most $chain_balance% from it"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
