# Placement of the top's own cells around the fixed slices and root cells
source $::env(TOP_FLOW_DIR)/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraint coverage
# Every endpoint must be timed before the placer spends effort on timing.
check_endpoints

# Global placement
# Timing-driven at the slow corner with the derates of the constraints. It goes on from the
# placement that ordered the scan chains, so the chains stay short.
global_placement -timing_driven -routability_driven -incremental -density 0.6
run_hook global_place
save_stage $layout_dir global_place

# Repair
# Clocks are still ideal, so slew, capacitance, fanout and setup are repaired here. Hold waits for
# the H-tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
save_stage $layout_dir repair

# Detailed placement
detailed_placement
improve_placement
check_cells $report_dir/place_cells.rpt

# Supplies of the cells that repair added
global_connect
check_supplies {VDD VSS} $report_dir/place_supplies.rpt
save_stage $layout_dir place

# Timing
estimate_parasitics -placement
report_stage $report_dir place

# Cell count and spine utilization
# The rows stand only in the spine, so their area is the spine's placeable area.
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set figures [open $report_dir/place.txt w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures "cells $cells"
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts $figures [format "spine_row_area_um2 %.1f" [expr {$row_area / $dbu / $dbu}]]
puts $figures [format "spine_utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
close $figures

# Static IR estimate
# Each slice counts as its four macros at 3 mW and nothing else, so this is a lower bound of the
# top's drop. Sign-off takes each slice's power from its own run.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.012
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $layout_dir/bumps_$net.vsrc -voltage_file $report_dir/ir_$net.csv
}
