# Figures of the routed top from extracted parasitics, at the slow and fast corners
set corners {ss ff}
source flow/oct_top/setup.tcl
source flow/oct_top/figures.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# Routed H-tree
# Length of each branch from the root buffer to the tap buffer, and its share on M6 and M7, read
# from the routed wires. The rest are the ways into pins.
set figures [open $report_dir/final.txt w]
set branch_lengths {}
foreach index {0 1 2 3 4 5 6 7} {
  set length 0
  set layers {}
  foreach level {node tap} {
    set inst [$block findInst htree_$level$index]
    if {$inst eq "NULL"} {
      flow_error "H-tree buffer htree_$level$index is missing"
    }
    set wire [[[$inst findITerm A] getNet] getWire]
    if {$wire eq "NULL"} {
      flow_error "the net into htree_$level$index has no wire"
    }
    incr length [$wire getLength]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set box [$shape getBox]
      dict incr layers [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set upper [expr {([dict exists $layers M6] ? [dict get $layers M6] : 0) + ([dict exists $layers M7] ? [dict get $layers M7] : 0)}]
  lappend branch_lengths $length
  puts $figures [format "htree_branch %d length_um %.2f m6_m7_pct %.1f" $index [um $length] \
    [expr {100.0 * $upper / [tcl::mathop::+ {*}[dict values $layers]]}]]
}
puts $figures [format "htree_length_spread_um %.2f" [um [expr {[tcl::mathfunc::max {*}$branch_lengths] - [tcl::mathfunc::min {*}$branch_lengths]}]]]

# Router violations
set channel [open $report_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts $figures "router_violations $violations"

# Cells
dict for {name value} [hold_figures] {
  puts $figures "$name [format %.6g $value]"
}

# Timing on extracted parasitics
# The ECO stage extracted the final layout. The kit has one set of rules, so both corners read
# the same file.
foreach corner $corners {
  read_spef -corner $corner $layout_dir/eco.spef
}
read_tree_constraints
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner $name $value"
  }
  dict for {name value} [clock_figures $corner [slice_clock_latency [dict get $slice_libs $corner]]] {
    puts $figures "$corner $name $value"
  }
}
close $figures

foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 5 -format full_clock_expanded > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 5 -format full_clock_expanded > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
