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

# Pin buffers
# A release that places them here finds the first rows under its pins blocked by the floorplan. The
# blocks are lifted, and the buffers go in order along each edge, each to the free site of those rows
# nearest its pin. Every buffer stays fixed with its size, and repair may not buffer the wire from
# the pin to it, since repair otherwise moves and sizes a ready input's own buffer away from the pin
# to the queue logic that it drives. That buffer is placed as a BUFx16f, the size of ready_buffer.
if {$pin_buffer_stage eq "place"} {
  source flow/oct_top/pin_buffers.tcl
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set kept_height [expr {$pin_buffer_rows * $row_height}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$core yMin] && [$box dy] == $kept_height ||
        [$box yMax] == [$core yMax] && [$box dy] == $kept_height} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # Kept rows, nearest the pins first, with the spans that fixed cells and the clock columns take
  set kept_rows {south {} north {}}
  set taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$core yMin] + $kept_height} {
      dict lappend kept_rows south $row
    } elseif {[$box yMax] > [$core yMax] - $kept_height} {
      dict lappend kept_rows north $row
    } else {
      continue
    }
    dict set taken [$box yMin] {}
  }
  foreach {edge order} {south -increasing north -decreasing} {
    set rows [lmap row [dict get $kept_rows $edge] { list [[$row getBBox] yMin] $row }]
    dict set kept_rows $edge [lmap pair [lsort -integer $order -index 0 $rows] { lindex $pair 1 }]
  }

  # The clock stage puts the first buffer of the core_clk trunk, about 1 um wide, in the row nearest
  # the pin, so 3 um of that row stay free at each clock pin.
  foreach port $pin_buffer_clock_ports {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set edge [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
    set row_y [[[lindex [dict get $kept_rows $edge] 0] getBBox] yMin]
    dict lappend taken $row_y [list [expr {$x - 30 * $site_width}] [expr {$x + 30 * $site_width}]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # Buffers along each edge
  set pending {}
  foreach bterm [$block getBTerms] {
    set inst [pin_buffer_of $bterm]
    if {$inst eq ""} continue
    if {![string match pin_buffer_* [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $ready_buffer]
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend pending [list $x $y $inst $bterm]
  }
  set pin_buffers {}
  foreach entry [lsort -integer -index 0 $pending] {
    lassign $entry pin_x pin_y inst bterm
    set port [$bterm getName]
    set edge [expr {$pin_y < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [dict get $kept_rows $edge] {
      set box [$row getBBox]
      set row_y [$box yMin]
      set rise [expr {abs($row_y + $row_height / 2 - $pin_y)}]
      set start [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
      for {set step 0} {$step < 200} {incr step} {
        set site_x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} continue
        set clear 1
        foreach span [dict get $taken $row_y] {
          if {$site_x < [lindex $span 1] && [lindex $span 0] < $site_x + $width} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set cost [expr {abs($site_x + $width / 2 - $pin_x) + $rise}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $site_x $row_y [$row getOrient]]
        }
        break
      }
    }
    if {$best eq ""} {
      flow_error "no free site in the kept rows for the buffer of $port"
    }
    lassign $best cost site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    dict lappend taken $row_y [list $site_x [expr {$site_x + $width}]]
    lappend pin_buffers [list [$inst getName] $port]
  }
  puts "pin buffers: [llength $pin_buffers]"
}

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
save_stage $layout_dir place_repair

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
if {$pin_buffer_stage eq "place"} {
  lassign [pin_buffer_distance $pin_buffers] axes straight
  puts $figures "pin_buffers [llength $pin_buffers]"
  puts $figures [format "pin_buffer_distance_um %.2f" $axes]
  puts $figures [format "pin_buffer_straight_um %.2f" $straight]
}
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
