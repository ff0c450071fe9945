# Scan chain stitch of the top's own flops, by location
# The core_clk flops form chains 32 to 34 and the reg_clk flops chain 35. Each chain takes two
# neighbouring columns of its flops, runs north through the first and back south through the
# second, so that it starts and ends near its scan pins on the south edge.
set block [ord::get_db_block]
set strip_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The clock port behind a flop, traced back through the root gates and buffers
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} {
      flow_error "clock net [$net getName] has no port, gate or buffer behind it"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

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

# Orders flops in strips of eight rows, alternately east and west, from south to north or back
proc snake {flops direction} {
  if {[llength $flops] == 0} {
    return {}
  }
  set flops [lsort -integer -index 1 $flops]
  set south [lindex $flops 0 1]
  set order {}
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {([lindex $flop 1] - $south) / $::strip_height}] $flop
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set sort [expr {$east ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $sort -index 0 [dict get $strips $key]] {
      lappend order [lindex $flop 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

# Flops by clock
set domains {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    flow_error "[$inst getName] is clocked from port $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}
set chains {core_clk {32 33 34} reg_clk {35}}

set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain position flop, from scan_in; QN at position k carries the shifted bit inverted k + 1 times"
dict for {clock bits} $chains {
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set total [llength $flops]
  set chain_count [llength $bits]
  if {$total < 2 * $chain_count} {
    flow_error "only $total scan flops on $clock"
  }

  # Chain lengths
  # SDFH has only QN, so each flop inverts the shifted bit. Even lengths keep a chain
  # non-inverting, and an odd total puts an inverter at the end of the last chain.
  set pairs [expr {$total / 2}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {2 * ($pairs / $chain_count + ($chain < $pairs % $chain_count ? 1 : 0))}]
  }
  lset lengths end [expr {[lindex $lengths end] + $total % 2}]

  set start 0
  foreach bit $bits length $lengths {
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] north] [snake [lrange $band $half end] south]]

    # Nets
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $previous
    }
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${bit}_$position"]
        [$flop findITerm QN] connect $previous
      }
      puts $report "$bit $position [$flop getName]"
      incr position
    }
    if {$length % 2} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out${bit}_inverter"]
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out${bit}_inverted"]
      [$inverter findITerm Y] connect $previous
    }

    # The RTL ties scan_out low. The port leaves the tie's net for the chain's last bit, and the tie
    # goes once nothing else uses it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_unloaded $tied
    }
    $scan_out connect $previous
    puts "chain $bit on $clock: $length flops"
  }
}
close $report
