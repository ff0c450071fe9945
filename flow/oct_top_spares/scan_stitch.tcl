# Scan chain stitch of 2.0, which takes the spine's spare flops into the chains at their place
source flow/oct_top/setup.tcl

source flow/oct_top_1200/scan_stitch.tcl
global_connect

save_stage $layout_dir scan
