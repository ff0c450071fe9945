# Functional ECO on a routed top, first stage: the patch, its placement, repair and wires
# Release 2.3 runs it on the routed 2.2 top and release 2.4 on the routed 2.3 top, the base below.
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/oct_top/figures.tcl
source [file join [file dirname [info script]] patch.tcl]
set block [ord::get_db_block]

# Timing before
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF_IN)
}
read_tree_constraints
set figures [open $report_dir/eco_patch.txt w]
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner before $name $value"
  }
}

# No cell of the base may move: each placement step is followed by this check.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc check_old_places {step} {
  set moved {}
  dict for {name entry} $::cells_before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
      lappend moved "$name [lindex $entry 1] -> [$inst getLocation]"
    }
  }
  if {[llength $moved] > 0} {
    flow_error "$step moved [llength $moved] cells of the base, such as [lrange $moved 0 4]"
  }
}

remove_fillers
global_route -start_incremental

# Patch
# The new cones feed the merge's and the output queues' registers of the base, and the new registers go on the
# chain ahead of their nearest chain flop of the same module, on that flop's clock net.
set touched_nets {}
lassign [apply_patch $::env(ECO_PATCH)] cone_cells cone_flops cone_rewired removed_names
lassign [remove_chain_flops $removed_names $::env(ECO_CHAINS_IN) $layout_dir/scan_chains_kept.txt] removed removed_neighbours
set swept [sweep_dead_gates]
check_removed_outputs $removed
puts $figures "patch_cells [llength $cone_cells]"
puts $figures "patch_registers [llength $cone_flops]"
puts $figures "patch_registers_removed [llength $removed]"
puts $figures "swept_gates [llength $swept]"
puts "patch: [llength $cone_cells] cells, [llength $cone_flops] of them registers, [llength $removed] registers removed; swept [llength $swept] dead gates"

# Placement of the patch's cells
# As in the 1.x ECOs, the cells start at the mean of their pins and the placer spreads them to a density of
# 0.6 with every other cell fixed, since at the targets alone they stack in the spine.
place_at_targets $cone_cells
set placed_status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    dict set placed_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -density 0.6 -skip_io
dict for {name status} $placed_status {
  [$block findInst $name] setPlacementStatus $status
}
check_old_places "the spreading of the patch's cells"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_old_places "the legalization of the new cells"

# Scan and clock of the new registers
# Six new registers on one leaf of the tree made it 5 ps slower in the first trial, and hold on a chain path
# into one of its old flops fell from +11.9 to +4.3 ps at FF. Each leaf takes two new registers at most.
lassign [stitch_new_flops $cone_flops $layout_dir/scan_chains_kept.txt $layout_dir/scan_chains.txt 2] chain_inserts chain_neighbours
global_connect
check_cells $report_dir/eco_cells.rpt

# Repair of the new logic
# Cells and nets that the patch did not touch are do-not-touch, and the cells of the base are locked, so that the
# repair sizes only new cells and buffers only the patch's nets. The completion ready cones are the top's
# worst paths, and the estimated wires read the new cones about 30 ps better than the extracted ones in the
# first trials, so the repair aims 20 ps above the period.
set new_names [dict create]
foreach name $cone_cells {
  dict set new_names $name 1
}
set touched_names [dict create]
foreach net $touched_nets {
  if {![catch {$net getName} name]} {
    dict set touched_names $name 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    $net setDoNotTouch 1
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
estimate_parasitics -placement
puts "estimated worst setup slack at ss before the repair: [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] ps"
report_checks -path_delay max -group_path_count 20 -format end -scene ss > $report_dir/eco_setup_before.rpt
repair_design
check_old_places "the repair of the design rules"
repair_timing -setup -setup_margin 20 -repair_tns 100
check_old_places "the repair of setup"
repair_hold -hold_margin $hold_margin
check_old_places "the repair of hold"
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_old_places "the legalization of the repair's cells"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells of the base keep their masters, and only the removed registers and the swept gates are gone.
set gone_names [dict create]
foreach entry [concat $swept $removed] {
  dict set gone_names [lindex $entry 0] 1
}
set changed_old {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $gone_names $name] && ![regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
      lappend changed_old "$name removed"
    }
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend changed_old "$name [lindex $entry 0] -> [[$inst getMaster] getName]"
  }
}
if {[llength $changed_old] > 0} {
  flow_error "the repair changed [llength $changed_old] cells of the base, such as [lrange $changed_old 0 4]"
}

# A first look on estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end -scene ss > $report_dir/eco_placed_setup.rpt
puts "estimated worst setup slack at ss: [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] ps"
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -scene ss > $report_dir/eco_placed_worst.rpt
write_db $layout_dir/eco_placed.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  exit
}

# Wires of the touched nets
# Every signal net on a new cell or a rewired pin loses its wire and is routed again.
set touched [dict create]
foreach net $touched_nets {
  if {[catch {$net getName} name]} {
    continue
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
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
puts $figures "touched_nets [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  write_db $layout_dir/eco_global_route.odb
  exit
}

# Detailed route, with the H-tree's rules of the 2.1 layout
set htree_root_nets [htree_nets root]
set htree_leg_nets [htree_nets leg]
run_hook oct_top_htree
detailed_route -output_drc $report_dir/eco_patch_drc.rpt -verbose 1

# Fill
place_fillers
global_connect
check_cells $report_dir/eco_fill_cells.rpt
check_supplies {VDD VSS} $report_dir/eco_supplies.rpt

# Port buffers
set unbuffered [lmap bterm [unbuffered_ports] { $bterm getName }]
if {[llength $unbuffered] > 0} {
  flow_error "[llength $unbuffered] ports meet logic without a buffer: [lrange $unbuffered 0 9]"
}

# Results
# The database and the DEF are written before the extraction, which drops the router's patches.
drt::check_drc -output_file $report_dir/eco_patch_final_drc.rpt
set channel [open $report_dir/eco_patch_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  flow_error "$markers routing rule markers (see $report_dir/eco_patch_final_drc.rpt)"
}
set channel [open $report_dir/eco_patch_changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name] && ![regexp {^(FILLER|DECAP)} $master]} {
    puts $channel "patch_added $name $master"
  }
}
foreach entry $swept {
  puts $channel "patch_removed [join $entry]"
}
foreach entry $removed {
  puts $channel "patch_removed [join [lrange $entry 0 1]]"
}
foreach entry $cone_rewired {
  puts $channel "patch_rewired [join $entry]"
}
foreach name [concat $removed_neighbours $chain_neighbours] {
  puts $channel "chain_rewired $name SI"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "rerouted $name"
}
close $channel
save_stage $layout_dir eco_patch
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco_patch.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/eco_patch.spef
}
read_tree_constraints
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner after $name $value"
  }
}
close $figures
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $report_dir/eco_patch_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end -scene ss > $report_dir/eco_patch_setup.rpt
report_checks -path_delay max -group_path_count 3 -path_group core_clk -fields {fanout cap slew} -digits 1 \
  -scene ss > $report_dir/eco_patch_setup_paths.rpt
print_file $report_dir/eco_patch.txt
