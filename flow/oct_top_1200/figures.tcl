# Clock and timing figures of the 2.0 top, the same as in 1.x
source flow/oct_top/figures.tcl
