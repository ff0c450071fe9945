# Spare clusters of the final slice against the spare stage's record
source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_slice_constraints

set spare_record $report_dir/spares_cells.txt
set spare_chains $layout_dir/scan_chains.txt
set spare_report $report_dir/spares_kept.rpt
source $::env(FLOW_COMMON)/spares_kept.tcl
