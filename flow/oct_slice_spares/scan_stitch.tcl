# Scan chain stitch of 2.0, which takes the spare flops into the chains at their place
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Flops in the pin channels
# The stitch orders the flops of a strip by place, so a flop in the pin channel between two register
# files would be linked to its neighbours across a register file, which blocks the horizontal layers.
# Each such flop is ordered as if it stood at the mouth of its channel and goes back to its place
# after the stitch, so its links run along the channel.
set moved {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend moved [list $inst $x $y [$inst getPlacementStatus]]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [$box yMin]
    }
  }
}
puts "[llength $moved] flops in pin channels ordered at the channel's mouth"

source flow/oct_slice_1200/scan_stitch.tcl
foreach entry $moved {
  lassign $entry inst x y status
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect

save_stage $layout_dir scan
report_stage $report_dir scan
