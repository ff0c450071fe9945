# Abstract and timing views of the routed slice, one corner a session
# The constraints are read without their driving cells, since a driver on the clock port would be
# counted into every arc of the model.
set timing_views 1
source $::env(FLOW_DIR)/setup.tcl

set view_dir $::env(SLICE_VIEW_DIR)
file mkdir $view_dir

# Parasitics before and after the constraints, as in the final stage
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_slice_constraints
read_spef $::env(SLICE_SPEF)

set corner_name [string tolower $corner]
write_timing_model -library_name oct_slice_$corner_name $view_dir/oct_slice_$corner_name.lib

# The slice uses M1 to M5 over its whole area, so the abstract blocks those layers and keeps the
# pins. The top flies over it on M6 and M7.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/oct_slice.lef
}
