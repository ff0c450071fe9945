# Bad cases for the checks at the end of the placement stage: each must stop the stage
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
set block [ord::get_db_block]
set case_dir $::env(CASE_REPORT_DIR)
file mkdir $case_dir

set rejected 0
set accepted 0
proc expect_failure {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "REJECTED $name: $message"
    incr ::rejected
  } else {
    puts "ACCEPTED $name"
    incr ::accepted
  }
}

# A constraint on a port that the slice does not have
expect_failure unmatched_constraint {
  read_sdc_checked tests/cases/slice_unmatched.sdc
}

# A flop with its clock pin left open
set flop [lindex [lsort [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]] 0]
set clock_pin [[$block findInst $flop] findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
expect_failure unconstrained_endpoint {
  check_constraints $case_dir/constraints.rpt
}
$clock_pin connect $clock_net

# A register file moved onto its neighbour
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set macro [$block findInst [lindex $macros 0]]
set neighbour [$block findInst [lindex $macros 1]]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation {*}[$neighbour getLocation]
expect_failure illegal_macro {
  check_macros $case_dir/macros.rpt
}
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# A cell moved off its row onto a register file
set cell [$block findInst $flop]
lassign [$cell getLocation] x y
set box [$macro getBBox]
$cell setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}]
expect_failure illegal_cell {
  check_cells $case_dir/cells.rpt
}
$cell setLocation $x $y

# A cell with its power pin left open
set power_pin [$cell findITerm VDD]
$power_pin disconnect
expect_failure open_supply {
  check_supplies {VDD VSS} $case_dir/supplies.rpt
}
$power_pin connect [$block findNet VDD]

# A piece of VDD strap that touches nothing
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M3] 20000 20000 20100 25000 STRIPE
expect_failure floating_strap {
  check_supplies {VDD VSS} $case_dir/grid.rpt
}

puts "$rejected passed, $accepted failed"
if {$accepted > 0} {
  exit 1
}
