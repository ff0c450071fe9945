# Top clock: trunk, root gates, H-tree to the slice taps, and the trees below the spine gate, the
# always-on buffer and reg_clk
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Root cells
# The gates and the always-on buffer hang on the core_clk port net. Each slice gate is known by
# the slice that its output reaches.
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set gates {}
set always_buffer ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set load spine
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      regexp {^u_slice(\d)$} [[$gated getInst] getName] -> load
    }
    dict set gates $load $inst
  } elseif {[string match BUF* $master]} {
    set always_buffer $inst
  }
}
if {[dict size $gates] != 9 || $always_buffer eq ""} {
  flow_error "expected nine gates and the always-on buffer on core_clk, found [dict size $gates] gates"
}

# Taps
# A tap is the slice's clock pin, the only pin of the gate's net besides the gate.
set taps {}
foreach index {0 1 2 3 4 5 6 7} {
  set gate [dict get $gates $index]
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    flow_error "the gate of slice $index drives more than the slice's clock pin"
  }
  set box [[lindex $pins 0] getBBox]
  dict set taps $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $pins 0]]
}

# Root point
# The root is the middle of the gate columns, which the floorplan puts at the die centre.
set boxes [lmap inst [concat [dict values $gates] $always_buffer] { $inst getBBox }]
set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# H-tree geometry
# The taps stand in two columns of four, mirrored about the root. Each half of the die has a node
# midway between its two rows of taps, so that from the node the leg to every tap has the same
# length, and every branch root -> node -> tap has the same length too.
set tolerance [dbu 0.5]
set half_width {}
set leg_heights {}
set trunk_heights {}
set nodes {}
foreach half {south north} {
  set members [dict keys [dict filter $taps script {index tap} {
    expr {($half eq "south") == ([lindex $tap 1] < $root_y)}
  }]]
  if {[llength $members] != 4} {
    flow_error "the $half half holds [llength $members] taps, not four"
  }
  set rows [lsort -unique -integer [lmap index $members { lindex [dict get $taps $index] 1 }]]
  set node_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]
  dict set nodes $half $node_y
  foreach index $members {
    lassign [dict get $taps $index] x y
    lappend half_width [expr {abs($x - $root_x)}]
    lappend leg_heights [expr {abs($y - $node_y)}]
    lappend trunk_heights [expr {abs($node_y - $root_y)}]
  }
}
foreach {name values} [list "distance from the centre line" $half_width "leg height" $leg_heights "node distance" $trunk_heights] {
  if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > $tolerance} {
    flow_error "the taps are not symmetric about the root: $name ranges over [lmap v $values { um $v }] um"
  }
}

# Cell positions
# A cell goes to the free site nearest the given x in the row that holds the given y, in the row's
# orientation, and stays fixed there. Taps, end caps and the cells fixed before it are kept clear;
# movable cells under it are legalized away at the end of the stage. A mirrored cell is flipped
# about the vertical axis, which puts its output pin on its west side.
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc place_fixed {inst x y {mirrored 0}} {
  set width [[$inst getMaster] getWidth]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set row_y [$box yMin]
    set spans [expr {[dict exists $::fixed_spans $row_y] ? [dict get $::fixed_spans $row_y] : {}}]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set site_x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::site_width}]
      if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} continue
      set clear 1
      foreach span $spans {
        if {$site_x < [lindex $span 1] && [lindex $span 0] < $site_x + $width} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set orient [$row getOrient]
      if {$mirrored} {
        set orient [dict get {R0 MY MX R180} $orient]
      }
      $inst setOrient $orient
      $inst setLocation $site_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::fixed_spans $row_y [list $site_x [expr {$site_x + $width}]]
      return
    }
    flow_error "no free site in the row at [um $row_y] um near x = [um $x] um for [$inst getName]"
  }
  flow_error "no row holds y = [um $y] um for [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Inserts a buffer right behind the driver of a net, which keeps the net's loads. Buffers added
# one after the other on the net of the same loads therefore stand in the order of insertion.
proc add_buffer {net cell name} {
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $name -net_name ${name}_in]
  set inst [$::block findInst [get_full_name $buffer]]
  $inst rename $name
  return $inst
}

# Root keep-out
# The floorplan kept the root free with placement blockages. The root buffers now stand there as
# fixed cells, which a blockage over them would fail in the placement check.
set root_box [list [expr {$root_x - [dbu 6.0]}] [expr {$root_y - [dbu 2.5]}] \
  [expr {$root_x + [dbu 6.0]}] [expr {$root_y + [dbu 2.5]}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [lindex $root_box 0] && [$box yMin] >= [lindex $root_box 1] &&
      [$box xMax] <= [lindex $root_box 2] && [$box yMax] <= [lindex $root_box 3]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Clock cells
# LVT buffers keep the insertion delay short. The H-tree buffers drive about 80 um of M7 each.
# The tap buffer stands at the slice's clock pin and drives little else, so it is the buffer with
# the least delay into that pin's load at the slow corner, by the linear model of its Liberty view.
set tree_buffer BUFx12f_ASAP7_75t_L
set tap_load [tcl::mathfunc::max {*}[lmap pin [get_pins u_slice*/core_clk] {
  get_property [get_property $pin liberty_port] capacitance
}]]
set tap_buffer ""
foreach cell [get_lib_cells *_LVT_SS_*/BUF*_ASAP7_75t_L] {
  set output [get_lib_pins [get_full_name $cell]/Y]
  set delay [expr {[get_property $output intrinsic_delay] + [get_property $output drive_resistance] * $tap_load}]
  if {$tap_buffer eq "" || $delay < $tap_delay} {
    set tap_buffer [get_name $cell]
    set tap_delay $delay
  }
}
if {$tap_buffer eq ""} {
  flow_error "no LVT buffer of the slow corner found for the tap"
}
set tree_width [[[ord::get_db] findMaster $tree_buffer] getWidth]
set tap_width [[[ord::get_db] findMaster $tap_buffer] getWidth]
set gap $site_width

# Trunk
# core_clk enters at the south pin. A buffer at the south end of the spine drives the trunk up the
# centre line, with a repeater about every 80 um, to the root driver, which feeds the nine gates
# and the always-on buffer.
set clock_cells {}
set spine_gate [dict get $gates spine]
set south_row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set gate_bottom [tcl::mathfunc::min {*}$ys]
set root_row_y [expr {$gate_bottom - $row_height}]
set trunk_length [expr {$root_row_y - $south_row_y}]
set repeaters [expr {max(0, int(ceil($trunk_length / double([dbu 80.0]))) - 1)}]
set trunk_nets {}
for {set k 0} {$k <= $repeaters} {incr k} {
  set buffer [add_buffer [[$spine_gate findITerm CLK] getNet] $tree_buffer clock_trunk$k]
  place_fixed $buffer [expr {$root_x - $tree_width / 2}] [expr {$south_row_y + $k * $trunk_length / ($repeaters + 1)}]
  lappend clock_cells $buffer
  if {$k > 0} {
    lappend trunk_nets [[$buffer findITerm A] getNet]
  }
}
set root_driver [add_buffer [[$spine_gate findITerm CLK] getNet] $tree_buffer clock_root]
place_fixed $root_driver [expr {$root_x - $tree_width / 2}] $root_row_y
lappend clock_cells $root_driver
lappend trunk_nets [[$root_driver findITerm A] getNet]
set root_net_out [[$root_driver findITerm Y] getNet]

# Branches
# Each slice gate drives a root buffer beside it, which drives M7 straight to the node buffer of
# its half, which drives the leg to the tap buffer at the slice's pin edge. The outer branch of each
# side stands one buffer further out than the inner one, so that the two run on M7 tracks of their
# own. What the outer branch gains from its gate it gives back on its leg, so the lengths stay
# equal. The cells of the west side are flipped, as the west gates are, so that the two sides are
# mirror images.
set branches {}
foreach index {0 1 2 3 4 5 6 7} {
  lassign [dict get $taps $index] tap_x tap_y tap_pin
  set gate [dict get $gates $index]
  set half [expr {$tap_y < $root_y ? "south" : "north"}]
  set side [expr {$tap_x < $root_x ? "west" : "east"}]
  set node_y [dict get $nodes $half]
  set inner [expr {abs($tap_y - $root_y) < abs($node_y - $root_y)}]

  set root [add_buffer [$tap_pin getNet] $tree_buffer htree_root$index]
  set node [add_buffer [$tap_pin getNet] $tree_buffer htree_node$index]
  set tap [add_buffer [$tap_pin getNet] $tap_buffer htree_tap$index]
  set trunk_branch_net [[$node findITerm A] getNet]
  set leg_net [[$tap findITerm A] getNet]
  set tap_net [$tap_pin getNet]

  set gate_box [$gate getBBox]
  set outward [expr {$inner ? 0 : $tree_width + 2 * $gap}]
  set root_cell_x [expr {$side eq "west" ? [$gate_box xMin] - $gap - $tree_width - $outward
                                        : [$gate_box xMax] + $gap + $outward}]
  place_fixed $root $root_cell_x [$gate_box yMin] [expr {$side eq "west"}]
  place_fixed $node $root_cell_x $node_y [expr {$side eq "west"}]
  set tap_cell_x [expr {$side eq "west" ? $tap_x : $tap_x - $tap_width}]
  place_fixed $tap $tap_cell_x $tap_y [expr {$side eq "west"}]
  lappend clock_cells $root $node $tap
  dict set branches $index [list $root $node $tap $trunk_branch_net $leg_net $tap_net]
}

# Branch lengths
# The Manhattan length from the gate through the root and node buffers to the tap pin must be the
# same for all eight branches, to within two rows.
set lengths {}
dict for {index branch} $branches {
  lassign $branch root node tap
  set points [list [centre [dict get $gates $index]] [centre $root] [centre $node] [centre $tap] \
    [lrange [dict get $taps $index] 0 1]]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  dict set lengths $index $length
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]]}]
if {$spread > 2 * $row_height} {
  flow_error "H-tree branches differ in length by [um $spread] um: [dict map {index length} $lengths { um $length }]"
}

# Wiring rules
# The trunk and the H-tree are drawn 0.16 um wide on M6 and M7, the first width of the layers'
# width table above the minimum, with the wide-metal spacing of 0.072 um. That cuts their
# resistance to a fifth. Other layers keep their own width for the ways into pins.
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 0.16 M8:Pad *1} -spacing {M1:M5 *1 M6:M7 0.072 M8:Pad *1}
set ruled_nets [concat $trunk_nets [lmap {index branch} $branches { lindex $branch 3 }] \
  [lmap {index branch} $branches { lindex $branch 4 }]]
foreach net $ruled_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The H-tree stays as placed: no later step may size, move or remove its cells or buffer its nets.
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $ruled_nets [lmap {index branch} $branches { lindex $branch 5 }] [list $root_net_out]] {
  set_dont_touch [get_nets [$net getName]]
}
set htree_root_nets [lmap {index branch} $branches { [lindex $branch 3] getName }]
set htree_leg_nets [lmap {index branch} $branches { [lindex $branch 4] getName }]
run_hook oct_top_htree
global_connect

# Figures of the H-tree
set figures [open $report_dir/htree.txt w]
puts $figures "root_um [um $root_x] [um $root_y] nodes_um [dict map {half y} $nodes { um $y }]"
puts $figures "length_spread_um [um $spread]"
puts $figures [format "tap_buffer %s load_ff %.3f delay_ps %.1f" $tap_buffer $tap_load $tap_delay]
dict for {index branch} $branches {
  set cells {}
  foreach inst [concat [dict get $gates $index] [lrange $branch 0 2]] {
    lassign [centre $inst] x y
    lappend cells [format "%s %s (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
  puts $figures "branch $index length_um [um [dict get $lengths $index]] [join $cells { -> }]"
}
close $figures

# Trees below the spine gate, the always-on buffer and reg_clk
# Only these three nets are listed, so the tree builder keeps the trunk and the H-tree as they are.
set spine_net [[$spine_gate findITerm GCLK] getNet]
set always_net [[$always_buffer findITerm Y] getNet]
set register_net [[$block findBTerm reg_clk] getNet]
set clock_tree_options [list -clk_nets [lmap net [list $spine_net $always_net $register_net] { $net getName }] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L]
set clock_skew_limit 30
run_hook oct_top_clock_tree
clock_tree_synthesis {*}$clock_tree_options
global_connect

# Balance
# The spine's registers are brought to the mean arrival at the slices' port registers, and the
# always-on group to the same time, by a chain of small buffers right behind the spine gate and the
# always-on buffer. Both groups exchange data with the slices and with each other, so all three
# must stay within the specification's skew. The gap is the mean of the slow and the fast corner,
# since the boundary's setup is decided at the first and its hold at the second, and the H-tree
# and the chains do not scale alike between them. Each round adds half of the buffers that the
# last round's delay per buffer asks for, until the gap is under half a buffer.
source flow/oct_top/figures.tcl
set delay_buffer BUFx2_ASAP7_75t_L
set delay_width [[[ord::get_db] findMaster $delay_buffer] getWidth]

proc group_gap {root_cell} {
  estimate_parasitics -placement
  set gaps {}
  foreach corner $::corners {
    set figures [clock_figures $corner [slice_clock_latency [dict get $::slice_libs $corner]]]
    set group_mean [lindex [dict get $figures arrival_ps.[$root_cell getName]] 1]
    lappend gaps [expr {[dict get $figures slice_port_arrival_ps] - $group_mean}]
  }
  expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}
}

# Each chain buffer goes right behind the root cell, in the root cell's row and away from the
# centre line. The chain is made of equal cells, so their order does not matter.
proc extend_chain {root_cell count} {
  set output [expr {[string match ICG* [[$root_cell getMaster] getName]] ? "GCLK" : "Y"}]
  set box [$root_cell getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $::root_x}]
  for {set k 0} {$k < $count} {incr k} {
    set position [llength [dict get $::chains [$root_cell getName]]]
    set pitch [expr {$::delay_width + $::gap}]
    set x [expr {$west ? [$box xMin] - ($position + 1) * $pitch : [$box xMax] + $::gap + $position * $pitch}]
    set name "clock_delay_[regsub -all {\W} [$root_cell getName] _]_$position"
    set inst [add_buffer [[$root_cell findITerm $output] getNet] $::delay_buffer $name]
    place_fixed $inst $x [$box yMin]
    set_dont_touch [get_cells $name]
    dict lappend ::chains [$root_cell getName] $inst
  }
}

set chains {}
set balance {}
foreach root_cell [list $spine_gate $always_buffer] {
  set name [$root_cell getName]
  dict set chains $name {}
  set lag [group_gap $root_cell]
  set lag_before $lag
  set step 0.0
  while {$lag > $step / 2} {
    set count [expr {$step == 0 ? 1 : max(1, int(0.5 * $lag / $step))}]
    extend_chain $root_cell $count
    set next [group_gap $root_cell]
    set step [expr {($lag - $next) / $count}]
    if {$step <= 0} {
      flow_error "delay buffers behind $name gained no delay"
    }
    if {[llength [dict get $chains $name]] > 60} {
      flow_error "$name needs over 60 delay buffers to meet the slices"
    }
    set lag $next
  }
  dict set balance $name [list [format %.1f $lag_before] [llength [dict get $chains $name]] [format %.1f $lag]]
}

# Legalizing
detailed_placement
check_cells $report_dir/clock_cells.rpt
global_connect
check_supplies {VDD VSS} $report_dir/clock_supplies.rpt
save_stage $layout_dir clock

# Figures
estimate_parasitics -placement
set figures [open $report_dir/clock.txt w]
dict for {root_cell entry} $balance {
  lassign $entry before count after
  puts $figures "balance $root_cell lag_before_ps $before delay_buffers $count lag_after_ps $after"
}
foreach corner $corners {
  set slice_latency [slice_clock_latency [dict get $slice_libs $corner]]
  puts $figures "$corner slice_latency_ps [dict get $slice_latency early] [dict get $slice_latency late]"
  dict for {name value} [clock_figures $corner $slice_latency] {
    puts $figures "$corner $name $value"
  }
}
close $figures
report_stage $report_dir clock
