# Slice placement at the slow corner, with repair in LVT and, where LVT leaves a miss, SLVT
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl

# Global placement
# It goes on from the placement that ordered the scan chains, so the chains stay short.
global_placement -timing_driven -incremental -density 0.70

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_setup_in_flavours
global_connect

# Detailed placement
detailed_placement
improve_placement
global_connect
estimate_parasitics -placement

# Worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/place_paths.rpt

# Checks
check_constraints $report_dir/place_constraints.rpt
check_macros $report_dir/place_macros.rpt
check_cells $report_dir/place_cells.rpt
check_supplies {VDD VSS} $report_dir/place_supplies.rpt

save_stage $layout_dir place

# Netlist for equivalence and gate-level simulation, without the taps, which have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $layout_dir/place.v
report_stage $report_dir place

# Settings that the DEF does not carry, for the floorplan check
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set settings [open $report_dir/place_settings.txt w]
puts $settings "signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $settings
