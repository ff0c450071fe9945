# Top ECO of release 1.1: the merge fairness patch and a buffer at each descriptor input pin
set corners {ss ff}
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TOP_FLOW_DIR)/figures.tcl
source [file join [file dirname [info script]] patch.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Timing before
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF_IN)
}
read_tree_constraints
set figures [open $report_dir/eco.txt w]
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner before $name $value"
  }
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# No cell of 1.0 may move: each placement step is followed by this check.
proc check_old_places {step} {
  set moved {}
  dict for {name entry} $::cells_before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
      lappend moved "$name [lindex $entry 1] -> [$inst getLocation]"
    }
  }
  if {[llength $moved] > 0} {
    flow_error "$step moved [llength $moved] cells of 1.0, such as [lrange $moved 0 4]"
  }
}
remove_fillers
# The router's layer adjustment of 1.0's global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Merge fairness patch
# The patch from flow/eco/cone_patch.py adds the merge's pass counters and copies the changed registers' cones
# of the resynthesised netlist. The old cones that nothing reads any more are swept.
set touched_nets {}
lassign [apply_patch $::env(ECO_PATCH)] cone_cells cone_flops cone_rewired
set swept [sweep_dead_gates]
puts $figures "patch_cells [llength $cone_cells]"
puts $figures "patch_registers [llength $cone_flops]"
puts $figures "swept_gates [llength $swept]"
puts "patch: [llength $cone_cells] cells, [llength $cone_flops] of them registers; swept [llength $swept] dead gates"
place_at_targets $cone_cells

# The targets put most of the patch's cells in a box of about 10 by 14 um in the spine, and the first trial
# routed globally with an overflow of 4,689 on the touched nets. The placer spreads them from their targets
# to a density of 0.6, with every other cell fixed, and the same trial then left 10 gcell edges over the
# adjusted capacity.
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

# Pin buffers
# In 1.0 each descriptor input runs up to 70 um from its pin to the first gate of its lane's input stage, and
# the top's timing model gives that wire to the chip as a lumped pin capacitance, which reads hold up to
# 7.4 ps optimistic at SS. A buffer beside each pin leaves the chip only its pin and a short wire to drive.
# Each buffer takes over every load of its pin's net and is placed on the pin, in the core's first row. The
# constraints' chip driver is a BUFx4, and the same cell drives the old wire here.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match desc* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set touched {}
set rewired {}
set index 0
foreach name $inputs {
  set bterm [$block findBTerm $name]
  set pin_net [$bterm getNet]
  set loads [$pin_net getITerms]
  if {[llength $loads] == 0} {
    flow_error "input $name has no load"
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_desc_in_$index]
  set net [odb::dbNet_create $block eco_desc_in_net_$index]
  foreach iterm $loads {
    lappend rewired [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    flow_error "input $name has no pin shape"
  }
  set x [expr {max([$core xMin], min($x - [$buffer_master getWidth] / 2, [$core xMax] - [$buffer_master getWidth]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  dict set touched [$pin_net getName] $pin_net
  dict set touched [$net getName] $net
  incr index
}
puts $figures "pin_buffers $index"
puts "[llength $inputs] descriptor inputs buffered"

# Legalizing
# Every cell of 1.0 is locked, so only the pin buffers and the patch's cells move.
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
lassign [stitch_new_flops $cone_flops $::env(ECO_CHAINS_IN) $layout_dir/scan_chains.txt] chain_inserts chain_neighbours
global_connect
check_cells $report_dir/eco_cells.rpt

# Repair of the new logic
# The patch's gates come from synthesis at its own sizes and without buffers, and some of them drive wires
# across the spine. Every cell and net of 1.0 that the patch did not touch is marked do-not-touch, so that
# the repair sizes only new cells and buffers only nets that the patch touched or made. The cells of 1.0 are
# locked as well, since the repair's own legalizing moved one of them by a site. The buffers it adds are new
# cells, placed with the old cells locked.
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
repair_design
check_old_places "the repair of the design rules"
repair_timing -setup -setup_margin 0.010 -repair_tns 100
check_old_places "the repair of setup"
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

# The cells of 1.0 keep their masters: only the swept gates are gone.
set swept_names [dict create]
foreach entry $swept {
  dict set swept_names [lindex $entry 0] 1
}
set changed_old {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $swept_names $name] && ![regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
      lappend changed_old "$name removed"
    }
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend changed_old "$name [lindex $entry 0] -> [[$inst getMaster] getName]"
  }
}
if {[llength $changed_old] > 0} {
  flow_error "the repair changed [llength $changed_old] cells of 1.0, such as [lrange $changed_old 0 4]"
}

# A first look at timing on estimated wires. The routed and extracted timing decides.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end -scene ss > $report_dir/eco_placed_setup.rpt
report_checks -path_delay max -to [get_pins -quiet {u_merge*/D}] -group_path_count 20 -format end -scene ss \
  > $report_dir/eco_placed_merge.rpt
puts "estimated worst setup slack at ss: [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] ps"
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -scene ss > $report_dir/eco_placed_worst.rpt
write_db $layout_dir/eco_placed.odb
# ECO_STOP ends a trial run after placement or after global routing.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  exit
}

# Buffer distance from the pins
set worst 0
set index 0
foreach name $inputs {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  lassign [[$block findInst eco_desc_in_$index] getLocation] buffer_x buffer_y
  set worst [expr {max($worst, (abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu))}]
  incr index
}
puts $figures "pin_buffer_distance_um [format %.2f $worst]"

# Wires of the touched nets
foreach net $touched_nets {
  if {[catch {$net getName} name]} {
    continue
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set touched $name $net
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

# Detailed route, with the H-tree's rules as in the 1.0 layout
set htree_root_nets [htree_nets root]
set htree_leg_nets [htree_nets leg]
run_hook oct_top_htree
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# Fill
place_fillers
global_connect
check_cells $report_dir/eco_fill_cells.rpt
check_supplies {VDD VSS} $report_dir/eco_supplies.rpt

# Results
# The database and the DEF are written before the extraction, which drops the router's patches.
drt::check_drc -output_file $report_dir/eco_final_drc.rpt
set channel [open $report_dir/eco_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  flow_error "$markers routing rule markers (see $report_dir/eco_final_drc.rpt)"
}
set channel [open $report_dir/eco_changes.rpt w]
set index 0
foreach name $inputs {
  puts $channel "added eco_desc_in_$index [$buffer_master getName] $name"
  incr index
}
foreach entry $rewired {
  puts $channel "rewired [join $entry]"
}
# Cells of the patch and of its repair: every cell that 1.0 did not have, fill and pin buffers left out
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name] && ![regexp {^(FILLER|DECAP)} $master] && ![string match eco_desc_in_* $name]} {
    puts $channel "patch_added $name $master"
  }
}
foreach entry $swept {
  puts $channel "patch_removed [join $entry]"
}
foreach entry $cone_rewired {
  puts $channel "patch_rewired [join $entry]"
}
foreach name $chain_neighbours {
  puts $channel "chain_rewired $name SI"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "rerouted $name"
}
close $channel
save_stage $layout_dir oct_top
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/oct_top.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/oct_top.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/oct_top.spef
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
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene ss \
  > $report_dir/eco_setup_paths.rpt
print_file $report_dir/eco.txt
