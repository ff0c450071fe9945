# Timing repair behind the clock tree, setup and hold at every corner that the release times
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/oct_top/figures.tcl

estimate_parasitics -placement
read_tree_constraints
estimate_parasitics -placement
check_endpoints

# Setup
repair_design
repair_timing -setup
save_stage $layout_dir repair_setup

# Hold
# The specification keeps hold cells under 10% of the standard-cell area. Repair here may take
# them to 7%, which leaves room for the repair on the global routes.
repair_hold -hold_margin $hold_margin -max_buffer_percent [hold_buffer_percent 0.07]

# Detailed placement
detailed_placement
improve_placement
check_cells $report_dir/repair_cells.rpt
global_connect
check_supplies {VDD VSS} $report_dir/repair_supplies.rpt
save_stage $layout_dir repair

# Figures
estimate_parasitics -placement
set figures [open $report_dir/repair.txt w]
dict for {name value} [hold_figures] {
  puts $figures "$name [format %.6g $value]"
}
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner $name $value"
  }
  dict for {name value} [clock_figures $corner [slice_clock_latency [dict get $slice_libs $corner]]] {
    puts $figures "$corner $name $value"
  }
}
close $figures
report_stage $report_dir repair
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $report_dir/repair_hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scene ss > $report_dir/repair_setup.rpt

if {[dict get [hold_figures] hold_share_pct] >= 10.0} {
  flow_error "hold cells take [format %.1f [dict get [hold_figures] hold_share_pct]]% of the standard-cell area, over 10%"
}
