# Spare clusters in the spine, on the first global placement
# The supplies are checked in the placement stage, since the other cells are not yet on their rows.
source flow/oct_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spine gate
# The spine's spare flops hang on the output of the root gate whose clock reaches no slice, and so
# never on a slice branch, the always-on buffer or reg_clk.
set root_cells {}
set spine_nets {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  lappend root_cells $inst
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set slices [lsearch -all -regexp [lmap pin [$gated getITerms] { [$pin getInst] getName }] {^u_slice\d+$}]
  if {[llength $slices] == 0} {
    lappend spine_nets [$gated getName]
  }
}
if {[llength $spine_nets] != 1} {
  flow_error "expected one root gate whose clock reaches no slice, found [llength $spine_nets]: $spine_nets"
}
set spare_clock_net [lindex $spine_nets 0]
puts "spine spare flops on $spare_clock_net"

# Standard-cell area
# Rows stand in the spine only, so the grid covers the box of the rows and not the core.
set boxes [lmap row [$block getRows] { $row getBBox }]
set spare_grid_area [lmap value [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
  [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
  [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]] { expr {$value / double($dbu)} }]

# Root column and taps
# The clock stage stands the H-tree's root and node buffers beside the root cells, the outer branches
# two buffers out, and the trunk on the centre line. A cluster there would push a buffer off its
# place and the branches out of balance, so the root cells' column, widened by two clock buffers and
# four sites on each side, is closed over the spine's height. So is the place of each tap buffer, at
# its slice's clock pin.
set tree_width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth]
set widening [expr {2 * $tree_width + 4 * $site_width}]
set column_x0 [tcl::mathfunc::min {*}[lmap inst $root_cells { [$inst getBBox] xMin }]]
set column_x1 [tcl::mathfunc::max {*}[lmap inst $root_cells { [$inst getBBox] xMax }]]
set closed_boxes [list [list [expr {$column_x0 - $widening}] [[$block getCoreArea] yMin] \
  [expr {$column_x1 + $widening}] [[$block getCoreArea] yMax]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend closed_boxes [list [expr {$x - $widening}] [expr {$y - 2 * $row_height}] [expr {$x + $widening}] \
    [expr {$y + 2 * $row_height}]]
}
set spare_closed_boxes [lmap box $closed_boxes { lmap value $box { expr {$value / double($dbu)} } }]

source $::env(FLOW_COMMON)/spares.tcl
global_connect

save_stage $layout_dir spares
report_stage $report_dir spares
