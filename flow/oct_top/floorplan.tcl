# Top floorplan: die from the slice outline, slices around the spine, rows, root cells, taps and pins
source flow/oct_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {(($value + $step - 1) / $step) * $step} }

# Slices
set slices [lmap index {0 1 2 3 4 5 6 7} { $block findInst u_slice$index }]
set blocks [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
if {"NULL" in $slices || $blocks != 8} {
  flow_error "expected the eight blocks u_slice0 to u_slice7, found $blocks blocks"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Planned gaps
set channel [dbu 10.0]
set spine_width [dbu 54.0]
set side_margin [snap_up [dbu 4.0] $site_width]
set end_margin [snap_up [dbu 8.0] $row_height]

# Alignment
# The slice's signal pins run east-west on M4, so a slice row stands where its clock pin lies on an
# M4 track. Mirroring about the vertical axis keeps them there, and the row keeps to the site grid.
proc pin_centre_y {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc aligned_y {nominal step offset layer} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set position [snap_up $nominal $step]
  while {($position + $offset - $origin) % $pitch != 0} {
    incr position $step
    if {$position - $nominal > $pitch * $step} {
      flow_error "no row on the site grid puts the slice's $layer pins on tracks near [um $nominal] um"
    }
  }
  return $position
}
lassign [pin_centre_y $slice_master core_clk] signal_layer clock_pin_y

# First outline
# Tracks start at the die origin whatever its size, so a first die of the nominal size gives the
# tracks that the aligned positions are found on.
set die_width [snap_up [expr {2 * $side_margin + 2 * $slice_width + $spine_width}] $site_width]
set die_height [snap_up [expr {2 * $end_margin + 4 * $slice_height + 3 * $channel}] $row_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $side_margin] [um $end_margin] [um [expr {$die_width - $side_margin}]] [um [expr {$die_height - $end_margin}]]]
source $platform/openRoad/make_tracks.tcl

# Slice positions
# Slice 2k stands west of the spine and slice 2k+1 east of it in row k, counted from the south.
# Each descriptor then finds its row by domain[2:1] and its side by domain[0].
set west_x $side_margin
set east_x [snap_up [expr {$west_x + $slice_width + $spine_width}] $site_width]
set row_y {}
set y $end_margin
foreach row {0 1 2 3} {
  set y [aligned_y $y $row_height $clock_pin_y $signal_layer]
  if {$row > 0 && $y - [lindex $row_y end] - $slice_height > [dbu 12.0]} {
    flow_error "the channel below slice row $row is wider than the specification's 12 um"
  }
  lappend row_y $y
  set y [expr {$y + $slice_height + $channel}]
}

# Die and core
# Opposite margins are equal, so the spine's centre line and the middle channel cross at the die
# centre. The core is the outline of the slice array.
set die_width [expr {$east_x + $slice_width + $west_x}]
set die_height [expr {[lindex $row_y 3] + $slice_height + [lindex $row_y 0]}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $west_x] [um [lindex $row_y 0]] [um [expr {$die_width - $west_x}]] [um [expr {$die_height - [lindex $row_y 0]}]]]
source $platform/openRoad/make_tracks.tcl

# The west column is mirrored about the vertical axis, so every pin edge faces the spine.
foreach inst $slices {
  regexp {u_slice(\d)} [$inst getName] -> index
  set x [expr {$index % 2 ? $east_x : $west_x}]
  set y [lindex $row_y [expr {$index / 2}]]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
  if {[$inst getLocation] ne [list $x $y]} {
    flow_error "place_macro moved [$inst getName] from [um $x] [um $y] to [lmap v [$inst getLocation] { um $v }]"
  }
  $inst setPlacementStatus FIRM
}

# Rows in the spine only
# The channels between slices stay plain, so rows are kept only between the two columns, with a
# halo at each slice edge for the pin vias and the end caps.
set halo [snap_up [dbu 2.0] $site_width]
set spine_x0 [expr {$west_x + $slice_width}]
set spine_x1 $east_x
set row_x0 [snap_up [expr {$spine_x0 + $halo}] $site_width]
set row_sites [expr {($spine_x1 - $halo - $row_x0) / $site_width}]
foreach row [$block getRows] {
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x0 $origin_y $orient HORIZONTAL $row_sites $site_width
}

# Station regions
# Each slice's descriptor station and return station are kept in a 10 um strip of the spine beside
# the slice's pin edge, so that all eight slice boundaries see the same short wires. Other cells
# may use the strips too.
set strip [dbu 10.0]
set row_x1 [expr {$row_x0 + $row_sites * $site_width}]
foreach inst $slices {
  regexp {u_slice(\d)} [$inst getName] -> index
  set box [$inst getBBox]
  set x0 [expr {$index % 2 ? $row_x1 - $strip : $row_x0}]
  set region [odb::dbRegion_create $block station$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$box yMin] [expr {$x0 + $strip}] [$box yMax]
  set group [odb::dbGroup_create $region station$index]
  set prefix "g_station\\\[$index\\\]."
  foreach member [$block getInsts] {
    if {[string first $prefix [$member getName]] == 0} { $group addInst $member }
  }
  if {[llength [$group getInsts]] == 0} {
    flow_error "no cells of station $index found under $prefix"
  }
  puts "station $index: [llength [$group getInsts]] cells"
}

# Clock root
# The nine root gates and the always-on buffer stand at the die centre in two columns, the gates of
# the west slices in the west one and of the east slices in the east one, in the order of their
# slices from south to north. The spine's gate and the always-on buffer take the middle row.
set clock_net [[$block findBTerm core_clk] getNet]
set root_cells {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set load spine
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      regexp {^u_slice(\d)$} [[$gated getInst] getName] -> load
    }
    lappend root_cells [list $inst $load]
  } elseif {[string match BUF* $master]} {
    lappend root_cells [list $inst always_on]
  }
}
if {[llength $root_cells] != 10} {
  flow_error "expected nine root gates and one buffer on core_clk, found [llength $root_cells] cells"
}

set root_x [expr {($spine_x0 + $spine_x1) / 2}]
set root_y [expr {($die_height / 2 / $row_height) * $row_height}]
set root_site [expr {($root_x - $row_x0) / $site_width}]
foreach entry $root_cells {
  lassign $entry inst load
  set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  switch -- $load {
    spine     { set column west ; set level 0 }
    always_on { set column east ; set level 0 }
    default   { set column [expr {$load % 2 ? "east" : "west"}] ; set level [lindex {-2 -1 1 2} [expr {$load / 2}]] }
  }
  set x [expr {$row_x0 + ($column eq "west" ? $root_site - 1 - $sites : $root_site + 1) * $site_width}]
  set y [expr {$root_y + $level * $row_height}]
  # The west column is flipped about the vertical axis, so that both columns put their pins in
  # mirror image about the centre line and the branches of the two sides load their gates alike.
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set orient [$row getOrient]
      $inst setOrient [expr {$column eq "west" ? [dict get {R0 MY MX R180} $orient] : $orient}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Root keep-out
# The area around the root cells is kept free for the H-tree's root buffers. It is made of four
# blockages that leave the fixed cells out, because a fixed cell under a blockage fails the
# placement check.
set boxes [lmap entry $root_cells { [lindex $entry 0] getBBox }]
set cells_x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set cells_x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set cells_y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set cells_y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set root_x0 [expr {$row_x0 + (($root_x - [dbu 5.4] - $row_x0) / $site_width) * $site_width}]
set root_x1 [expr {$row_x0 + (($root_x + [dbu 5.4] - $row_x0) / $site_width) * $site_width}]
set root_y0 [expr {$cells_y0 - 4 * $row_height}]
set root_y1 [expr {$cells_y1 + 4 * $row_height}]
foreach box [list [list $root_x0 $root_y0 $root_x1 $cells_y0] [list $root_x0 $cells_y1 $root_x1 $root_y1] \
                  [list $root_x0 $cells_y0 $cells_x0 $cells_y1] [list $cells_x1 $cells_y0 $root_x1 $cells_y1]] {
  create_blockage -region [lmap v $box { um $v }]
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# tapcell ignores blockages, so the taps that it puts in the root keep-out are removed. Every cell
# there is within 25 um of a row's end cap.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box xMin] >= $root_x0 && [$box xMax] <= $root_x1
      && [$box yMin] >= $root_y0 && [$box yMax] <= $root_y1} {
    odb::dbInst_destroy $inst
  }
}

# Top pins
# Every pin is on M5 within the spine's width. The clocks take the centre line, lane 0 the west
# half and lane 1 the east half. Slice i's four chains are scan bits 4i to 4i+3, and each slice's
# chain ends stand on the side of its own column. The top's own chains go west.
proc chain_bits {side} {
  set bits {}
  foreach name {scan_in scan_out} {
    foreach bit [port_bits $name*] {
      regexp {\[(\d+)\]} $bit -> index
      if {($index / 4 % 2 == 1) == ($side eq "east")} { lappend bits $bit }
    }
  }
  return $bits
}
set centre [um $root_x]
set west [expr {[um $spine_x0] + 0.5}]
set east [expr {[um $spine_x1] - 0.5}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_edge_pins [concat [chain_bits west] [port_bits desc0_data*] desc0_valid desc0_ready core_rst_n] \
  south M5 $west [expr {$centre - 0.25}]
place_edge_pins [concat scan_en desc1_ready desc1_valid [port_bits desc1_data*] [chain_bits east]] \
  south M5 [expr {$centre + 0.25}] $east
place_pin -pin_name reg_clk -layer M5 -location [list $centre [um $die_height]] -force_to_die_boundary
place_edge_pins [concat [port_bits cmpl0_data*] cmpl0_valid cmpl0_ready [port_bits reg_rdata*] reg_ack reg_rst_n] \
  north M5 $west [expr {$centre - 0.25}]
place_edge_pins [concat reg_req reg_we [port_bits reg_addr*] [port_bits reg_wdata*] cmpl1_ready cmpl1_valid \
  [port_bits cmpl1_data*]] north M5 [expr {$centre + 0.25}] $east
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    flow_error "port [$bterm getName] has no pin"
  }
}

# Floorplan figures
set figures [open $report_dir/floorplan.txt w]
puts $figures "die_um [um $die_width] [um $die_height]"
puts $figures "slice_um [um $slice_width] [um $slice_height]"
puts $figures "spine_um [um $spine_x0] [um $spine_x1] width [um [expr {$spine_x1 - $spine_x0}]]"
puts $figures "rows_um [um $row_x0] [um [expr {$row_x0 + $row_sites * $site_width}]] count [llength [$block getRows]]"
puts $figures "columns_um west [um $west_x] east [um $east_x]"
puts $figures "slice_rows_um [lmap y $row_y { um $y }]"
puts $figures "channels_um [lmap k {0 1 2} { um [expr {[lindex $row_y $k+1] - [lindex $row_y $k] - $slice_height}] }]"
puts $figures "root_um [um $root_x] [um $root_y] keep_out [lmap v [list $root_x0 $root_y0 $root_x1 $root_y1] { um $v }]"
foreach inst [concat $slices [lmap entry $root_cells { lindex $entry 0 }]] {
  puts $figures "[$inst getName] [[$inst getMaster] getName] [lmap v [$inst getLocation] { um $v }] [$inst getOrient]"
}
close $figures

save_stage $layout_dir floorplan
