# Clock and timing figures of the top, shared by the stages from the clock tree on

# Latency inside the slice from its clock pin to its registers, as the slice's timing view gives it
# in min_clock_tree_path and max_clock_tree_path arcs. A view without them, as from a slice without
# its own tree, gives 0.
proc slice_clock_latency {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set latency {early 0.0 late 0.0}
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    flow_error "$liberty has no pin core_clk"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  foreach {match kind value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;[^\}]*?values\("\s*([-0-9.]+)} $block] {
    dict set latency [expr {$kind eq "min" ? "early" : "late"}] $value
  }
  return $latency
}

# Rising clock arrival at a pin of one corner, early and late
proc clock_arrival {pin corner clock} {
  utl::teeStringBegin
  report_arrival -scene $corner -digits 3 $pin
  set text [utl::teeStringEnd]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    flow_error "no rising arrival of $clock at [get_full_name $pin] at $corner: $text"
  }
  list $early $late
}

# Registers of the top on one clock, by clock pin
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    lappend sinks $pin
  }
  return $sinks
}

# The cell at the clock root that a register hangs from: its gate or the always-on buffer, found by
# walking back through the tree to the net that feeds the root gates
proc root_cell {iterm} {
  set net [$iterm getNet]
  while {true} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
        return [$driver getName]
      }
    }
  }
}

# Insertion delay, skew and tap arrivals of core_clk at one corner. The slice's registers count as
# arriving at the tap plus the slice's own latency. Skew compares arrivals midway between early
# and late, as the port budgets do.
proc clock_figures {corner slice_latency} {
  set figures {}
  set taps {}
  foreach index {0 1 2 3 4 5 6 7} {
    lassign [clock_arrival [get_pins u_slice$index/core_clk] $corner core_clk] early late
    dict set taps $index [list $early $late]
  }
  set tap_means [lmap {index arrival} $taps { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2} }]
  dict set figures tap_arrival_ps $taps
  dict set figures tap_spread_ps [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]

  lassign [list [dict get $slice_latency early] [dict get $slice_latency late]] inner_early inner_late
  set slice_port [expr {[tcl::mathop::+ {*}$tap_means] / 8.0 + ($inner_early + $inner_late) / 2}]
  set latest [expr {[tcl::mathfunc::max {*}[lmap {index arrival} $taps { lindex $arrival 1 }]] + $inner_late}]
  set middles [lmap mean $tap_means { expr {$mean + ($inner_early + $inner_late) / 2} }]

  set groups {}
  foreach pin [clock_sinks core_clk] {
    lassign [clock_arrival $pin $corner core_clk] early late
    set latest [expr {max($latest, $late)}]
    set middle [expr {($early + $late) / 2}]
    lappend middles $middle
    dict lappend groups [root_cell [sta::sta_to_db_pin $pin]] $middle
  }
  dict set figures slice_port_arrival_ps $slice_port
  dict for {group values} $groups {
    dict set figures arrival_ps.$group [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  dict set figures insertion_ps $latest
  dict set figures skew_ps [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  return $figures
}

# Worst and total negative slack of setup and hold at one corner
proc timing_figures {corner} {
  set scene [sta::find_scene $corner]
  dict create \
    setup_wns_ps [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    hold_wns_ps [sta::format_time [sta::worst_slack_scene $scene min] 1] \
    hold_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]
}

# Nets of the H-tree at one level, found from their buffers: root for the nets from the root
# buffers to the node buffers, leg for those from the node buffers to the tap buffers
proc htree_nets {level} {
  set nets {}
  foreach index {0 1 2 3 4 5 6 7} {
    set name [dict get {root htree_node leg htree_tap} $level]$index
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      flow_error "H-tree buffer $name is missing"
    }
    lappend nets [[[$inst findITerm A] getNet] getName]
  }
  return $nets
}

# Hold cells keep the names that repair gives them. Fillers, decap cells and taps count as no
# standard cells of the design here.
proc hold_figures {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set figures {cells 0 cell_area 0.0 hold_cells 0 hold_area 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  dict set figures hold_share_pct [expr {100 * [dict get $figures hold_area] / [dict get $figures cell_area]}]
  return $figures
}

# Cap for repair_timing -max_buffer_percent that keeps the hold cells under a share of the
# standard-cell area. The cap counts buffers against all instances, so a hold buffer is taken at
# the mean area of those already placed, or at that of BUFx4 before the first.
proc hold_buffer_percent {share} {
  set figures [hold_figures]
  if {[dict get $figures hold_cells] > 0} {
    set buffer_area [expr {[dict get $figures hold_area] / [dict get $figures hold_cells]}]
  } else {
    set dbu [[ord::get_db_block] getDefUnits]
    set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  }
  set room [expr {($share * [dict get $figures cell_area] - [dict get $figures hold_area]) / $buffer_area}]
  set instances [llength [[ord::get_db_block] getInsts]]
  expr {max(0.0, 100.0 * $room / $instances)}
}
