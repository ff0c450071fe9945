# Scan flop swap of 1.x, unchanged
source flow/oct_slice/scan_swap.tcl
