# Spare clusters on the first global placement
# The supplies are checked in the placement stage, since the other cells are not yet on their rows.
source $::env(FLOW_DIR)/setup.tcl

source $::env(FLOW_COMMON)/spares.tcl
global_connect

save_stage $layout_dir spares
report_stage $report_dir spares
