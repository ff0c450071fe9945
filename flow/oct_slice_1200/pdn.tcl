# Slice power grid of 1.x, unchanged, so the top lands on the same M5 supply pins
source flow/oct_slice/pdn.tcl
