# Slice clock tree from core_clk at the middle of the west edge
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl

# Tree
# The top's H-tree and root gate take about 250 ps of the 595 ps insertion budget, so the slice tree
# is built of LVT buffers.
estimate_parasitics -placement

set clock_buffers [lmap size {4 6f 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_L }]
set clock_skew_limit 25
set clock_tree_options [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L]
run_hook oct_slice_clock_tree
clock_tree_synthesis {*}$clock_tree_options

# Constraints behind the tree
# The port budgets count from the mean arrival at the registers, which the SDC finds once the tree
# is built.
set ::clock_tree_built 1
read_slice_constraints
repair_clock_nets
detailed_placement
global_connect
estimate_parasitics -placement

# Register file clock pins
# The tree builder takes the register files' clock pins as sinks of the register tree. Each must
# stand within the skew limit of the mean arrival at the flops, or the one-cycle table update loses
# the difference on its read or its write.
set macro_pins [macro_clock_pins]
if {[llength $macro_pins] != 8} {
  flow_error "expected a read and a write clock pin on each of four register files, found [llength $macro_pins] clock pins"
}
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {$pin ni $macro_pins} {
    lappend flop_arrivals [clock_pin_arrival $pin]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set faults {}
foreach pin $macro_pins {
  set arrival [clock_pin_arrival $pin]
  if {abs($arrival - $flop_mean) > $clock_skew_limit} {
    lappend faults "[get_full_name $pin] at [format %.1f $arrival] ps"
  }
}
if {[llength $faults] > 0} {
  flow_error "register file clock pins stand apart from the flops' mean arrival of [format %.1f $flop_mean] ps: [join $faults {; }]"
}

check_constraints $report_dir/clock_constraints.rpt
check_cells $report_dir/clock_cells.rpt
check_supplies {VDD VSS} $report_dir/clock_supplies.rpt

save_stage $layout_dir clock
report_stage $report_dir clock
report_clock_arrivals $report_dir/clock_arrivals.rpt
