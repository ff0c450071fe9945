# Top floorplan of release 2.1: the floorplan of 2.0, and rows kept for the pin buffers
source flow/oct_top_1200/floorplan.tcl

# Pin buffer rows
# The first rows under the south and the north pins are blocked, so that neither the first placement
# nor the spare clusters take them. The placement stage lifts the blockages, puts the pin buffers
# there and leaves what is left of the rows to the other cells. Each block spans the inputs of its
# edge that take a buffer, within the rows.
source flow/oct_top/pin_buffers.tcl
set core [$block getCoreArea]
set kept_height [expr {$pin_buffer_rows * $row_height}]
set edges [dict create south {} north {}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in $pin_buffer_clock_ports || [string match *_rst_n $port]} continue
  lassign [$bterm getFirstPinLocation] found x y
  dict lappend edges [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}] $x
}
set figures [open $report_dir/floorplan.txt a]
dict for {edge xs} $edges {
  set x0 [expr {max($row_x0, [tcl::mathfunc::min {*}$xs] - $site_width)}]
  set x1 [expr {min($row_x1, [tcl::mathfunc::max {*}$xs] + $site_width)}]
  if {$edge eq "south"} {
    set box [list $x0 [$core yMin] $x1 [expr {[$core yMin] + $kept_height}]]
  } else {
    set box [list $x0 [expr {[$core yMax] - $kept_height}] $x1 [$core yMax]]
  }
  create_blockage -region [lmap v $box { um $v }]
  puts $figures "pin_buffer_rows_um $edge [lmap v $box { um $v }] inputs [llength $xs]"
}
close $figures

save_stage $layout_dir floorplan
