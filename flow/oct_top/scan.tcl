# Scan insertion of the top's own flops
source flow/oct_top/setup.tcl

source flow/oct_top/scan_swap.tcl
global_connect

# The first placement only orders the chains, so it goes by wire length alone.
global_placement -density 0.6

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
global_connect

save_stage $layout_dir scan
