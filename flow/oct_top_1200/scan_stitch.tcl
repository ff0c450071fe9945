# Scan chain stitch of the 2.0 top, by location
# Each of the 32 slice chains goes on at the top: from the slice's scan_out pin through the top flops
# nearest that pin to the chain's own scan_out port. The core_clk flops that are left form chains 32
# to 34 and the reg_clk flops chain 35, as in 1.x. The top part of each slice chain is sized so that
# every core_clk chain, slice part and top part together, holds the mean number of flops.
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

# Threads the flops of one chain in order, from the net that feeds the first one to the scan_out
# port. An odd chain gets an inverter at its end, so that the shifted bit leaves in its own polarity.
proc stitch {bit previous order invert} {
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_chain${bit}_$position"]
      [$flop findITerm QN] connect $previous
    }
    puts $::chain_report "$bit $position [$flop getName]"
    incr position
  }
  if {$invert} {
    set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out${bit}_inverter"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $::block "scan_out${bit}_inverted"]
    [$inverter findITerm Y] connect $previous
  }

  # The RTL ties the top's own scan outputs low and joins the others to their slice's scan_out pin.
  # The port leaves that net for the chain's last bit. A tie goes once nothing else uses it. A slice
  # pin's net now feeds the chain's first top flop and is renamed, because a net named as the port
  # would be the port in the netlist, with the slice and the last flop both driving it.
  set scan_out [$::block findBTerm "scan_out\[$bit\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isInputSignal }] 0]] > 0} {
      $old rename "scan_chain${bit}_slice"
    } else {
      remove_unloaded $old
    }
  }
  $scan_out connect $previous
}

# Slice chains
# The slice's chain report gives the flops of each of its four chains.
set slice_lengths {0 0 1 0 2 0 3 0}
set channel [open $::env(SLICE_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+) \d+ \S+$} $line -> chain]} {
    dict incr slice_lengths $chain
  }
}
close $channel
if {[llength [lsearch -all [dict values $slice_lengths] 0]] > 0} {
  flow_error "the slice's chain report $::env(SLICE_CHAINS) lacks a chain: $slice_lengths"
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
set core_flops [dict get $domains core_clk]

# Chain lengths
# Every core_clk chain aims at the mean. The top part of a slice chain is even, so it leaves the
# slice chain's polarity as it is, and the three top chains share the rest as in 1.x.
set slice_total [tcl::mathop::+ {*}[dict values $slice_lengths]]
set mean [expr {(8.0 * $slice_total + [llength $core_flops]) / 35}]
set extension {}
dict for {chain length} $slice_lengths {
  dict set extension $chain [expr {2 * int(round(($mean - $length) / 2.0))}]
}
set extended_total [expr {8 * [tcl::mathop::+ {*}[dict values $extension]]}]
set top_total [expr {[llength $core_flops] - $extended_total}]
if {$top_total < 6} {
  flow_error "only $top_total core_clk flops are left for the top's own chains"
}

# Slice pins
# The anchor of a slice is the middle of its four scan_out pins, and each chain's part goes to the
# band of flops beside its own pin.
set anchors {}
set pin_rows {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice$index]
  set xs {}
  set ys {}
  foreach chain {0 1 2 3} {
    set box [[$inst findITerm "scan_out\[$chain\]"] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set pin_rows $index $chain [lindex $ys end]
  }
  dict set anchors $index [list [expr {[tcl::mathop::+ {*}$xs] / 4}] [expr {[tcl::mathop::+ {*}$ys] / 4}]]
}

# Nearest flops
# Every pair of flop and slice is taken in order of distance, and a flop goes to the first slice that
# still has room, so that no slice takes the flops that lie nearer another.
set quota [tcl::mathop::+ {*}[dict values $extension]]
set distances {}
foreach flop $core_flops {
  lassign $flop x y inst
  dict for {index anchor} $anchors {
    lappend distances [list [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}] $index $flop]
  }
}
set taken {}
set members {}
foreach index [dict keys $anchors] {
  dict set members $index {}
}
foreach pair [lsort -integer -index 0 $distances] {
  lassign $pair distance index flop
  set name [[lindex $flop 2] getName]
  if {[dict exists $taken $name] || [llength [dict get $members $index]] >= $quota} continue
  dict set taken $name $index
  dict lappend members $index $flop
}
set top_flops {}
foreach flop $core_flops {
  if {![dict exists $taken [[lindex $flop 2] getName]]} {
    lappend top_flops $flop
  }
}

set chain_report [open $layout_dir/scan_chains.txt w]
puts $chain_report "# chain position flop, from the chain's first top flop; chains 0 to 31 begin in the slices"
set summary {}

# Top parts of the slice chains
# A slice's flops are cut into four bands by height, one for each of its chains, in the order of
# their scan_out pins. Each band is threaded from the end nearer its pin.
dict for {index flops} $members {
  set flops [lsort -integer -index 1 $flops]
  set start 0
  set pins [lsort -integer -stride 2 -index 1 [dict get $pin_rows $index]]
  foreach {chain pin_y} $pins {
    set length [dict get $extension $chain]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set band_y [expr {[tcl::mathop::+ {*}[lmap flop $band { lindex $flop 1 }]] / double([llength $band])}]
    set direction [expr {$pin_y > $band_y ? "south" : "north"}]
    set bit [expr {4 * $index + $chain}]
    set slice_pin [[$block findInst u_slice$index] findITerm "scan_out\[$chain\]"]
    stitch $bit [$slice_pin getNet] [snake $band $direction] 0
    dict set summary $bit [list core_clk "u_slice$index chain $chain" [dict get $slice_lengths $chain] $length]
  }
}

# Top chains
# Each takes two neighbouring columns of the flops left over, runs north through the first and back
# south through the second, so that it starts and ends near its scan pins on the south edge. SDFH has
# only QN, so even lengths keep a chain non-inverting, and an odd total puts an inverter at the end of
# the last chain.
foreach {clock bits flops} [list core_clk {32 33 34} $top_flops reg_clk {35} [dict get $domains reg_clk]] {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chain_count [llength $bits]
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
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $previous
    }
    stitch $bit $previous $order [expr {$length % 2}]
    dict set summary $bit [list $clock top 0 $length]
  }
}
close $chain_report

# Chain report
# Lengths of every chain at both levels, and the spread of the core_clk chains about their mean
set lengths {}
dict for {bit entry} $summary {
  lassign $entry clock start slice_part top_part
  if {$clock eq "core_clk"} {
    lappend lengths [expr {$slice_part + $top_part}]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set channel [open $report_dir/scan_chains.rpt w]
puts $channel [format "%-6s %-9s %-20s %6s %6s %6s %8s" chain clock start slice top total from_mean]
foreach bit [lsort -integer [dict keys $summary]] {
  lassign [dict get $summary $bit] clock start slice_part top_part
  set total [expr {$slice_part + $top_part}]
  set deviation [expr {$clock eq "core_clk" ? [format %+.1f%% [expr {100.0 * ($total / $core_mean - 1)}]] : "-"}]
  puts $channel [format "%-6d %-9s %-20s %6d %6d %6d %8s" $bit $clock $start $slice_part $top_part $total $deviation]
}
puts $channel [format "core_clk chains %d, mean %.1f, shortest %d, longest %d" [llength $lengths] $core_mean \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
close $channel
print_file $report_dir/scan_chains.rpt
foreach length $lengths {
  if {abs($length / $core_mean - 1) > 0.10} {
    flow_error "a core_clk chain of $length flops is over 10% from the mean of [format %.1f $core_mean]"
  }
}
