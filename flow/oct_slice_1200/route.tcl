# Slice routing on M2 to M5, with repair at the slow and the fast corner in the flavours of 2.0
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_slice_constraints

# Global route
# The pin channels west of the register files carry every macro pin's wire on M4 and M5, so the
# route is judged by its congestion map before detailed routing. Overflow stops the stage.
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing

# Port budgets on the global routes
read_slice_constraints
estimate_parasitics -global_routing

# Repair on global routes
set cells_before [lmap inst [$block getInsts] { $inst getName }]
repair_design
repair_setup_in_flavours
pad_short_branches $report_dir/route_branch_hold.rpt -global_routing
repair_hold_in_rvt
report_added_cells $cells_before $report_dir/route_repair_cells.rpt
global_connect
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners $report_dir/global_route.corners

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair on extracted wires
# It pads hold too, so it gets no LVT or SLVT buffer or delay cell.
set cells_before [lmap inst [$block getInsts] { $inst getName }]
set_dont_use $fast_buffers
run_hook oct_slice_routed_repair
unset_dont_use $fast_buffers
set_dont_use [concat $weak_cells [list *_ASAP7_75t_SL]]
report_added_cells $cells_before $report_dir/routed_repair_cells.rpt

# Antennas
# The kit's LEF has no antenna rules, so the check has nothing to judge here. It runs all the same,
# so that a kit with rules stops the stage.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  flow_error "$antenna_nets nets break antenna rules (see $report_dir/route_antennas.rpt)"
}

# Fill
# Each threshold flavour fills the gaps beside its own cells, so fill cells of all three are given.
filler_placement {DECAP* FILLER*}
global_connect
check_cells $report_dir/route_cells.rpt
check_supplies {VDD VSS} $report_dir/route_supplies.rpt

save_stage $layout_dir route
report_stage $report_dir route
