# Top ECO round on the routed layout: pin buffers, and setup and hold repair on extracted parasitics
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/oct_top/figures.tcl

set block [ord::get_db_block]

# Timing of the routed layout
foreach corner $corners {
  read_spef -corner $corner $layout_dir/route.spef
}
read_tree_constraints
set figures [open $report_dir/eco.txt w]
set hold_miss 0
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner before $name $value"
  }
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    set hold_miss 1
  }
}
set setup_miss [expr {[sta::worst_slack_scene [sta::find_scene ss] max] < $eco_setup_margin}]
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $report_dir/eco_hold_before.rpt

# The round changes the layout where setup or hold misses or where the release puts its pin buffers in
# here.
set eco_pin_buffers [expr {$pin_buffer_stage eq "eco"}]
set eco_round [expr {$setup_miss || $hold_miss || $eco_pin_buffers}]
if {$eco_round} {
  # Cells before the round
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental

  # Pin buffers
  # Each goes to the spine row next to its pin and is legalized with the round's other cells.
  if {$eco_pin_buffers} {
    source flow/oct_top/pin_buffers.tcl
    set core [$block getCoreArea]
    set row_left [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] xMin }]] 0]
    set row_right [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] xMax }]] end]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set pin_buffers {}
    foreach bterm [$block getBTerms] {
      set inst [pin_buffer_of $bterm]
      if {$inst eq ""} continue
      lassign [$bterm getFirstPinLocation] found x y
      set width [[$inst getMaster] getWidth]
      set x [expr {max($row_left, min($x - $width / 2, $row_right - $width))}]
      set y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMin] : [$core yMax] - $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend pin_buffers [list [$inst getName] [$bterm getName]]
    }
    puts $figures "pin_buffers [llength $pin_buffers]"
  }

  # Setup repair
  # Endpoints under the release's margin are repaired on the extracted wires, so the round touches few
  # cells.
  if {$setup_miss} {
    report_checks -path_delay max -group_path_count 10 -format end -scene ss > $report_dir/eco_setup_before.rpt
    repair_timing -setup -setup_margin $eco_setup_margin
  }

  # Hold repair
  # Hold cells stay within the share that the repair on the global routes was given.
  if {$hold_miss} {
    repair_hold -hold_margin $hold_margin -max_buffer_percent [hold_buffer_percent 0.095]
  }

  # Legalizing
  # Cells that kept their master and place are locked, so only new, resized and moved cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_cells $report_dir/eco_cells.rpt

  # Pin buffer distance
  if {$eco_pin_buffers} {
    puts $figures "pin_buffer_distance_um [format %.2f [lindex [pin_buffer_distance $pin_buffers] 0]]"
  }

  # Wires of the touched nets
  # Every signal net on a cell that is new, moved or resized loses its wire and is routed again.
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $figures "changed_cells $changed touched_nets [dict size $touched]"
  global_route -end_incremental

  # Detailed route
  set htree_root_nets [htree_nets root]
  set htree_leg_nets [htree_nets leg]
  run_hook oct_top_htree
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

  # Filler cells
  place_fillers
  global_connect
  check_cells $report_dir/eco_fill_cells.rpt
  check_supplies {VDD VSS} $report_dir/eco_supplies.rpt
} else {
  # Nothing to change, so the routed layout goes on as it is, with its router report.
  puts $figures "changed_cells 0 touched_nets 0"
  file copy -force $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
}

# Port buffers
set unbuffered [lmap bterm [unbuffered_ports] { $bterm getName }]
if {[llength $unbuffered] > 0} {
  flow_error "[llength $unbuffered] ports meet logic without a buffer: [lrange $unbuffered 0 9]"
}

# Results
# The database and the DEF are written before the extraction, which drops the router's patches.
save_stage $layout_dir eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/eco.v
if {$eco_round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $layout_dir/eco.spef
  }
  read_tree_constraints
} else {
  file copy -force $layout_dir/route.spef $layout_dir/eco.spef
}
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner $name $value"
  }
}
dict for {name value} [hold_figures] {
  puts $figures "$name [format %.6g $value]"
}
close $figures
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $report_dir/eco_hold.rpt
print_file $report_dir/eco.txt
