# Scan chain stitch of 1.x, unchanged: four chains of the slice, as the top expects
source flow/oct_slice/scan_stitch.tcl
