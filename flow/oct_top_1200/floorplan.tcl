# Top floorplan of release 2.0: the floorplan of 1.x, and the output queues at the north pins
source flow/oct_top/floorplan.tcl

# Output queue regions
# The ready inputs reach the output queues' backlog and head registers in one cycle with 407 ps to
# spare after the completion budget, so each lane's queue stands at the north end of the spine below
# its own pins, between the station strips of slices 6 and 7. Other cells may use the regions too.
set queue_height [dbu 20.0]
set core_top [[$block getCoreArea] yMax]
set queue_west [expr {$row_x0 + $strip + $site_width}]
set queue_east [expr {$row_x1 - $strip - $site_width}]
set queue_boxes [dict create \
  output_queue0 [list $queue_west [expr {$core_top - $queue_height}] [expr {$root_x - $site_width}] $core_top] \
  output_queue1 [list [expr {$root_x + $site_width}] [expr {$core_top - $queue_height}] $queue_east $core_top]]

set prefixes {output_queue0 u_cmpl0_output. output_queue1 u_cmpl1_output.}

dict for {name box} $queue_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set prefix [dict get $prefixes $name]
  foreach member [$block getInsts] {
    if {[string first $prefix [$member getName]] == 0} { $group addInst $member }
  }
  if {[llength [$group getInsts]] == 0} {
    flow_error "no registers under $prefix found"
  }
  puts "$name: [llength [$group getInsts]] cells in [lmap v $box { um $v }] um"
}

save_stage $layout_dir floorplan
