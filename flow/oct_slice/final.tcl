# Final slice database, netlist and parasitics, timed at SS, TT and FF
source $::env(FLOW_DIR)/setup.tcl
set final_dir $::env(SLICE_FINAL_DIR)
file mkdir $final_dir

# Routing
# A database with rule markers is not written, so that make never takes it for a finished stage.
drt::check_drc -output_file $report_dir/final_drc.rpt
set channel [open $report_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  flow_error "$markers routing rule markers (see $report_dir/final_drc.rpt)"
}

# Database
# It is written before extraction, which drops the router's patches from the database.
write_db $final_dir/oct_slice.odb
write_def $final_dir/oct_slice.def
write_verilog -remove_cells [get_lib_cells {*/TAPCELL_* */FILLER* */DECAP*}] $final_dir/oct_slice.v

# Parasitics
# The parasitics are read before and after the constraints, as sign-off reads them. The port
# budgets take their reference register from the clock arrivals on the extracted wires, and a
# set_load is timed wrongly until the parasitics are read again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/oct_slice.spef
read_spef $final_dir/oct_slice.spef
set ::clock_tree_built 1
read_slice_constraints
read_spef $final_dir/oct_slice.spef

report_stage $report_dir final
report_corners $report_dir/final.corners
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance} \
  > $report_dir/final_hold.rpt
