# Scan flop swap and the first global placement, on which the spare clusters are made
source flow/oct_top/setup.tcl

source flow/oct_top/scan_swap.tcl
global_connect

# This placement only serves the cluster places and the chain order, so it goes by wire length alone.
global_placement -density 0.6

save_stage $layout_dir scan_place
