# Placement of the top's own cells around the fixed slices and root cells
source flow/oct_top/setup.tcl
source $::env(FLOW_COMMON)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Port buffers
# Repair buffers only the ports whose wires ask for it, so every other port that meets logic or a
# slice pin directly gets a buffer here. The clock ports get theirs in the clock stage, from the
# trunk and the tree builder.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers {}
foreach bterm [unbuffered_ports] {
  set port [$bterm getName]
  if {$port in $clock_ports} continue
  if {[$bterm getNet] eq "NULL"} {
    flow_error "port $port has no net"
  }
  set direction [string tolower [$bterm getIoType]]
  set name ${direction}_buffer_[string trim [regsub -all {\W+} $port _] _]
  if {$direction eq "input"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name $name \
      -net_name ${name}_out]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port] -buffer_name $name \
      -net_name ${name}_out]
  }
  [$block findInst [get_full_name $buffer]] rename $name
  lappend port_buffers $name
}
puts "port buffers: [llength $port_buffers] [lrange $port_buffers 0 9]"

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
# Each slice counts as the power that the release's settings give it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $layout_dir/bumps_$net.vsrc -voltage_file $report_dir/ir_$net.csv
}
