# Frozen table of the slice, written by flow/eco/frozen_table.py; make eco2-frozen-tables writes
# it again and says when it changed.
[frozen]
start = "build/eco/oct_slice/final/oct_slice.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
reason = "Release 1.2 changes only the top, so the slice is the routed 1.1 slice: every cell, net, wire, pin and the clock tree are kept, with no exception."
