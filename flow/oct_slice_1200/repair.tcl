# Slice timing repair behind the clock tree, setup at the slow corner and hold at both
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
set block [ord::get_db_block]

# Constraints on the placed wires
# The port budgets take their reference register from the clock arrivals that the session holds
# when the constraints are read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_slice_constraints
estimate_parasitics -placement

# Setup
repair_design
repair_setup_in_flavours

# Hold
set cells_before [lmap inst [$block getInsts] { $inst getName }]
pad_short_branches $report_dir/repair_branch_hold.rpt -placement
repair_hold_in_rvt
report_added_cells $cells_before $report_dir/repair_hold_cells.rpt
global_connect

# Detailed placement
detailed_placement
improve_placement
global_connect
estimate_parasitics -placement

# Checks
check_constraints $report_dir/repair_constraints.rpt
check_macros $report_dir/repair_macros.rpt
check_cells $report_dir/repair_cells.rpt
check_supplies {VDD VSS} $report_dir/repair_supplies.rpt

save_stage $layout_dir repair
report_stage $report_dir repair
report_corners $report_dir/repair.corners
