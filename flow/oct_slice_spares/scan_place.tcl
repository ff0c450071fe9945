# Scan flop swap and the first global placement, on which the spare clusters are made
source $::env(FLOW_DIR)/setup.tcl

source flow/oct_slice_1200/scan_swap.tcl
global_connect

# This placement only serves the cluster places and the chain order, so it goes by wire length alone.
global_placement -density 0.70

save_stage $layout_dir scan_place
report_stage $report_dir scan_place
