# Scan flop swap of the top's own flops, the same as in 1.x
source flow/oct_top/scan_swap.tcl
