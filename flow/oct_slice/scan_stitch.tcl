# Scan chain stitch by location
# Four chains thread four bands of the slice from south to north, each with the same number of
# flops. A chain snakes through its band in strips about eight rows tall, east in one strip and
# west in the next, so it starts and ends at the pin edge beside its scan_in and scan_out pins.
set block [ord::get_db_block]
set chain_count 4

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|HB[0-9]|TIE|INV)} [[$driver getMaster] getName]]} {
      flow_error "[$net getName] is driven by [$driver getName], which is not a tie or buffer"
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

set strip_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  flow_error "only $total scan flops"
}

# Chain lengths
# SDFH has only QN, so each flop inverts the shifted bit. Even chain lengths keep every chain
# non-inverting from its scan_in to its scan_out, and an odd total puts an inverter at the end of
# the last chain.
set pairs [expr {$total / 2}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {2 * ($pairs / $chain_count + ($chain < $pairs % $chain_count ? 1 : 0))}]
}
lset lengths end [expr {[lindex $lengths end] + $total % 2}]

set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain position flop, from scan_in; QN at position k carries the shifted bit inverted k + 1 times"
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Strips
  set south [lindex $band 0 1]
  set north [lindex $band end 1]
  set strips [expr {max(2, 2 * round(($north - $south) / double(2 * $strip_height)))}]
  set step [expr {($north - $south + 1) / double($strips)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $band {
      if {min($strips - 1, int(([lindex $flop 1] - $south) / $step)) == $strip} {
        lappend members $flop
      }
    }
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 0 $members] {
      lappend order [lindex $flop 2]
    }
  }

  # Nets
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$flop findITerm QN] connect $previous
    }
    puts $report "$chain $position [$flop getName]"
    incr position
  }
  if {$length % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out${chain}_inverter"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out${chain}_inverted"]
    [$inverter findITerm Y] connect $previous
  }

  # The RTL ties scan_out low. The port leaves the tie's net for the net of the chain's last bit,
  # and the tie with any buffers behind it goes.
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tied
  $scan_out connect $previous
  puts "chain $chain: $length flops"
}
close $report
