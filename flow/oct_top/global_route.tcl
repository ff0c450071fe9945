# Top global route, with a last repair on the global routes
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/oct_top/figures.tcl

estimate_parasitics -placement
read_tree_constraints

# H-tree nets
# The branches keep to M6 and M7 with matched lengths at each level.
set htree_root_nets [htree_nets root]
set htree_leg_nets [htree_nets leg]
run_hook oct_top_htree

# Global route
# The router's layer adjustment of 0.25 is the platform's own. Without -allow_congestion a route
# that ends in overflow stops the stage. Its lines on capacity go into the figures.
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -congestion_report_file $report_dir/route_congestion.rpt
set route_messages [utl::teeStringEnd]

# Repair on global routes
estimate_parasitics -global_routing
set figures [open $report_dir/global_route.txt w]
foreach line [regexp -all -inline -line {^.*(?:GRT-9010|overflow).*$} $route_messages] {
  puts $figures "router: $line"
}
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner before_repair $name $value"
  }
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin -max_buffer_percent [hold_buffer_percent 0.095]
detailed_placement
check_cells $report_dir/route_cells.rpt
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corners {
  dict for {name value} [timing_figures $corner] {
    puts $figures "$corner $name $value"
  }
}
dict for {name value} [hold_figures] {
  puts $figures "$name [format %.6g $value]"
}
close $figures
report_stage $report_dir global_route
save_stage $layout_dir global_route
