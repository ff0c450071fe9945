# Slice power grid of 2.0, unchanged
source flow/oct_slice_1200/pdn.tcl
