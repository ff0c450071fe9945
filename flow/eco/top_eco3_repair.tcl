# Functional ECO on a routed top, second stage: repair of the patch's logic on the extracted wires
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/oct_top/figures.tcl
set block [ord::get_db_block]

proc slack_ps {corner delay} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $delay] 3]
}

# Timing of the patched layout
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_IN)
}
read_tree_constraints
set figures [open $report_dir/eco.txt w]
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner patched $name $value"
  }
}
report_checks -path_delay max -group_path_count 20 -path_group core_clk -format end -scene ss \
  > $report_dir/eco_repair_setup_before.rpt

# Cells of the base and of the patch
# The patch stage's change report names the cells that it added, so every other cell is one of the base and stays
# do-not-touch and locked, as in the first stage.
set patch_cells [dict create]
set channel [open $::env(ECO_CHANGES_IN)]
set patch_changes [read $channel]
close $channel
foreach line [split $patch_changes \n] {
  if {[lindex $line 0] eq "patch_added"} {
    dict set patch_cells [lindex $line 1] 1
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc check_old_places {step} {
  set moved {}
  dict for {name entry} $::cells_before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && ![dict exists $::patch_cells $name] && [$inst getLocation] ne [lindex $entry 1]} {
      lappend moved "$name [lindex $entry 1] -> [$inst getLocation]"
    }
  }
  if {[llength $moved] > 0} {
    flow_error "$step moved [llength $moved] cells of the base, such as [lrange $moved 0 4]"
  }
}

# Repair round
# The round runs where setup at the slow corner is under the release's margin or hold at either corner under
# the hold margin. Only the patch's cells may be sized and only nets on them buffered, and hold buffers may
# also go on the data nets of endpoints under the hold margin. New registers on a leaf of the tree make it a
# few ps slower, which takes that much hold from chain paths into its old flops.
set setup_miss [expr {[slack_ps ss max] < $eco_setup_margin}]
set hold_miss [expr {[slack_ps ss min] < $hold_margin || [slack_ps ff min] < $hold_margin}]
puts $figures "repair_round [expr {$setup_miss || $hold_miss}]"
set touched [dict create]
if {$setup_miss || $hold_miss} {
  remove_fillers
  global_route -start_incremental

  set open_nets [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 200 -slack_max $hold_margin] {
      set net [get_nets -of_objects [get_property $path endpoint]]
      if {$net ne ""} {
        dict set open_nets [get_full_name $net] 1
        puts $figures "hold_endpoint $corner [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $patch_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set open_nets [$net getName] 1
        }
      }
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      $net setDoNotTouch 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $patch_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  }
  repair_hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_old_places "the repair round"
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  # Wires of every net on a cell that is new, resized or moved in the round
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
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
  global_route -end_incremental -congestion_report_file $report_dir/eco_repair_congestion.rpt
  set htree_root_nets [htree_nets root]
  set htree_leg_nets [htree_nets leg]
  run_hook oct_top_htree
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  place_fillers
  global_connect
  check_cells $report_dir/eco_fill_cells.rpt
  check_supplies {VDD VSS} $report_dir/eco_supplies.rpt
} else {
  file copy -force $report_dir/eco_patch_drc.rpt $report_dir/eco_drc.rpt
}
puts $figures "repair_touched_nets [dict size $touched]"

# Cells of the base keep their masters and places.
set changed_old {}
dict for {name entry} $cells_before {
  if {[dict exists $patch_cells $name] || [regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed_old "$name removed"
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend changed_old "$name [lindex $entry 0] -> [[$inst getMaster] getName]"
  }
}
if {[llength $changed_old] > 0} {
  flow_error "the repair round changed [llength $changed_old] cells of the base, such as [lrange $changed_old 0 4]"
}
set unbuffered [lmap bterm [unbuffered_ports] { $bterm getName }]
if {[llength $unbuffered] > 0} {
  flow_error "[llength $unbuffered] ports meet logic without a buffer: [lrange $unbuffered 0 9]"
}

# Results
# The change report of the whole ECO: the patch stage's, with the cells that the round added and without
# those that it removed, and the nets that it routed again.
drt::check_drc -output_file $report_dir/eco_final_drc.rpt
set channel [open $report_dir/eco_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  flow_error "$markers routing rule markers (see $report_dir/eco_final_drc.rpt)"
}
set channel [open $report_dir/eco_changes.rpt w]
set rerouted [dict create]
foreach line [split [string trimright $patch_changes \n] \n] {
  set kind [lindex $line 0]
  if {$kind eq "patch_added" && [$block findInst [lindex $line 1]] eq "NULL"} {
    continue
  }
  if {$kind eq "rerouted"} {
    dict set rerouted [lindex $line 1] 1
    continue
  }
  puts $channel $line
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name] && ![regexp {^(FILLER|DECAP)} $master]} {
    puts $channel "patch_added $name $master"
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    dict set rerouted $name 1
  }
}
foreach name [lsort [dict keys $rerouted]] {
  puts $channel "rerouted $name"
}
close $channel
save_stage $layout_dir eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/eco.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/eco.spef
}
read_tree_constraints
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner after $name $value"
  }
}
close $figures
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $report_dir/eco_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end -scene ss > $report_dir/eco_setup.rpt
report_checks -path_delay max -group_path_count 3 -path_group core_clk -fields {fanout cap slew} -digits 1 \
  -scene ss > $report_dir/eco_setup_paths.rpt
print_file $report_dir/eco.txt
