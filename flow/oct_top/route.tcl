# Top detailed route and filler cells
set corners {ss ff}
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/oct_top/figures.tcl

# H-tree nets
# The router keeps the branches' layers and adds turns of wire where a branch is short.
set htree_root_nets [htree_nets root]
set htree_leg_nets [htree_nets leg]
run_hook oct_top_htree

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
save_stage $layout_dir detailed_route

# Filler cells
place_fillers
global_connect
check_cells $report_dir/route_fill_cells.rpt
check_supplies {VDD VSS} $report_dir/route_supplies.rpt
save_stage $layout_dir route
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/route.v

# Parasitics
# The extraction drops the router's patches, so it comes after the layout is saved. The kit has
# one set of rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route.spef
