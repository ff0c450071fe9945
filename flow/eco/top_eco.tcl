# Top ECO of release 1.1: a buffer at each descriptor input pin
# In 1.0 each descriptor input runs up to 70 um from its pin to the first gate of its lane's input stage. The
# top's timing model gives that wire to the chip as a lumped pin capacitance, which reads hold up to 7.4 ps
# optimistic at SS. A buffer beside each pin leaves the chip only its input pin and a short wire to drive.
set corners {ss ff}
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(TOP_FLOW_DIR)/figures.tcl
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
remove_fillers
global_route -start_incremental

# Pin buffers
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
# Every cell of 1.0 is locked, so only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_cells $report_dir/eco_cells.rpt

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $figures "touched_nets [dict size $touched]"
global_route -end_incremental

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
print_file $report_dir/eco.txt
