# Top ECO round on the routed layout: hold repair on extracted parasitics
set corners {ss ff}
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TOP_FLOW_DIR)/figures.tcl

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
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $report_dir/eco_hold_before.rpt

if {$hold_miss} {
  # Cells before the round
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Hold repair
  # Hold cells stay within the share that the repair on the global routes was given.
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [hold_buffer_percent 0.095]

  # Legalizing
  # Cells that kept their master are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_cells $report_dir/eco_cells.rpt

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
  # Nothing to repair, so the routed layout goes on as it is, with its router report.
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
if {$hold_miss} {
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
