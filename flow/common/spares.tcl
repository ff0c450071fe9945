# Spare cell clusters on a grid over the standard-cell area and in each macro pin channel
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cluster masters
# The roles fill the cluster's rows in turn, each going to the row that is shortest so far.
set spare_masters {}
foreach {role name} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    flow_error "spare master $name of role $role is not in the libraries"
  }
  dict set spare_masters $role $master
}
set row_widths [lrepeat $spare_rows 0]
set row_roles [lrepeat $spare_rows {}]
dict for {role master} $spare_masters {
  set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [$master getWidth]}]
  lset row_roles $shortest [concat [lindex $row_roles $shortest] [list $role]]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
if {![dict exists $spare_masters tie]} {
  flow_error "the spare cells hold no role tie for the tie-low cell"
}

set clock_net [$block findNet $spare_clock_net]
set scan_enable [[$block findBTerm $spare_scan_enable] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  flow_error "no net $spare_clock_net for the spare flops' clock or no net on port $spare_scan_enable"
}

# Rows
# Each level of rows holds its segments, which the macros and their halos cut.
set levels {}
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1 y1
  dict lappend levels $y0 [list $x0 $x1 [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
set level_ys [lsort -integer [dict keys $levels]]
set row_height [expr {[lindex $level_ys 1] - [lindex $level_ys 0]}]
set cluster_height [expr {$spare_rows * $row_height}]

# Places closed to every cluster
# Macros with their keep-out, fixed cells such as taps, hard placement blockages and exclusive
# regions.
set keep_out [dbu $spare_macro_keep_out]
set macros {}
set closed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lassign [box_of $inst] x0 y0 x1 y1
    lappend closed [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
  } elseif {[$inst isFixed]} {
    lappend closed [box_of $inst]
  }
}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [box_of $blockage]
  } else {
    lappend closed [box_of $blockage]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach boundary [$region getBoundaries] {
      lappend closed [box_of $boundary]
    }
  }
}

# A level may close further boxes of its own, in um, such as the pins of a region or a clock column.
if {[info exists spare_closed_boxes]} {
  foreach box $spare_closed_boxes {
    lappend closed [lmap value $box { dbu $value }]
  }
}

# Pin channels
# A macro's pin channel is the soft blockage along the edge that holds its signal pins. Its cluster
# stands at the far side of the channel, so the wires from the pins keep their way west and south.
set channels {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [box_of $iterm] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0}]
    incr pins
  }
  if {$pins == 0} {
    continue
  }
  set pin_x [expr {$sum_x / $pins}]
  set pin_y [expr {$sum_y / $pins}]
  set edges [dict create west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}] south [expr {$pin_y - $y0}] \
    north [expr {$y1 - $pin_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  foreach blockage $soft_blockages {
    lassign $blockage bx0 by0 bx1 by1
    set touches [switch $edge {
      west  { expr {abs($bx1 - $x0) <= $keep_out && $by0 < $y1 && $by1 > $y0} }
      east  { expr {abs($bx0 - $x1) <= $keep_out && $by0 < $y1 && $by1 > $y0} }
      south { expr {abs($by1 - $y0) <= $keep_out && $bx0 < $x1 && $bx1 > $x0} }
      north { expr {abs($by0 - $y1) <= $keep_out && $bx0 < $x1 && $bx1 > $x0} }
    }]
    if {$touches} {
      lappend channels [list [$inst getName] $edge $blockage]
    }
  }
}
set channels [lsort -integer -index {2 0} $channels]

# Free spans of one level inside a box, after the closed places, the given extra boxes and the
# clusters already placed
proc free_spans {y low high extra} {
  set top [expr {$y + $::row_height}]
  set spans {}
  foreach segment [dict get $::levels $y] {
    lassign $segment x0 x1
    lappend spans [list [expr {max($x0, $low)}] [expr {min($x1, $high)}]]
  }
  foreach box [concat $::closed $::clusters_placed $extra] {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $top || $by1 <= $y} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} {
        lappend cut $span
        continue
      }
      if {$bx0 > $s0} {
        lappend cut [list $s0 $bx0]
      }
      if {$bx1 < $s1} {
        lappend cut [list $bx1 $s1]
      }
    }
    set spans $cut
  }
  lmap span $spans { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }
}

proc intersect_spans {a b} {
  set common {}
  foreach first $a {
    foreach second $b {
      set low [expr {max([lindex $first 0], [lindex $second 0])}]
      set high [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$high > $low} {
        lappend common [list $low $high]
      }
    }
  }
  return $common
}

# Site origin, site width and orientation of the level's segment that holds x
proc level_grid {y x} {
  foreach segment [dict get $::levels $y] {
    lassign $segment x0 x1 orient site origin
    if {$x >= $x0 && $x < $x1} {
      return [list $origin $site $orient]
    }
  }
  return ""
}

# The cluster place nearest a target inside a window, as {x y}, or nothing
proc find_place {target_x target_y window extra} {
  lassign $window wx0 wy0 wx1 wy1
  set best ""
  set best_cost Inf
  set count [llength $::level_ys]
  for {set index 0} {$index + $::spare_rows <= $count} {incr index} {
    set y [lindex $::level_ys $index]
    set centre_y [expr {$y + $::cluster_height / 2.0}]
    if {$y < $wy0 || $y + $::cluster_height > $wy1 || abs($centre_y - $target_y) >= $best_cost} {
      continue
    }
    set spans [free_spans $y $wx0 $wx1 $extra]
    for {set level 1} {$level < $::spare_rows} {incr level} {
      set upper [lindex $::level_ys [expr {$index + $level}]]
      if {$upper != $y + $level * $::row_height} {
        set spans {}
      }
      set spans [intersect_spans $spans [free_spans $upper $wx0 $wx1 $extra]]
    }
    foreach span $spans {
      lassign $span low high
      if {$high - $low < $::cluster_width} {
        continue
      }
      set grid [level_grid $y $low]
      if {$grid eq ""} {
        continue
      }
      lassign $grid origin site
      set wanted [expr {round($target_x - $::cluster_width / 2.0)}]
      set wanted [expr {min(max($wanted, $low), $high - $::cluster_width)}]
      set x [expr {$origin + (($wanted - $origin + $site - 1) / $site) * $site}]
      if {$x + $::cluster_width > $high} {
        set x [expr {$origin + (($wanted - $origin) / $site) * $site}]
      }
      if {$x < $low} {
        continue
      }
      set cost [expr {hypot($x + $::cluster_width / 2.0 - $target_x, $centre_y - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Cells of one cluster
# Every gate input is tied low through the cluster's tie cell and no output has a net. The flops
# take the tie on D, the scan enable on SE and the level's clock net on their clock pin, and are left
# to the tree builder and the chain stitch. The cells are placed FIRM on free sites, so the later
# placement and legalization of the design go round them and no cluster is taken apart.
set clusters {}
set clusters_placed {}
proc make_cluster {kind x y} {
  set index [format %02d [llength $::clusters]]
  set tie_net [odb::dbNet_create $::block spare_c${index}_low]
  set cells {}
  for {set level 0} {$level < $::spare_rows} {incr level} {
    set row_y [expr {$y + $level * $::row_height}]
    set orient [lindex [level_grid $row_y $x] 2]
    set cell_x $x
    foreach role [lindex $::row_roles $level] {
      set master [dict get $::spare_masters $role]
      set inst [odb::dbInst_create $::block $master spare_c${index}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend cells $inst
      if {$role eq "tie"} {
        set tie $inst
      }
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $::clock_net
        continue
      }
      switch [$mterm getName] {
        SE      { $iterm connect $::scan_enable }
        SI      { }
        default { $iterm connect $tie_net }
      }
    }
  }
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $tie_net
    }
  }
  set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
  lappend ::clusters_placed $box
  lappend ::clusters [list c$index $kind [expr {$x + $::cluster_width / 2.0}] [expr {$y + $::cluster_height / 2.0}] $cells]
}

# Grid
# The core is cut into cells of about the grid pitch. A cell's cluster goes as near the centre of
# the cell's open part as free sites allow, and never outside the cell. Aiming at the open part
# rather than the cell's centre keeps the clusters of cells that a macro covers in part off the
# macro's edge and the mouth of its pin channel, where the pin wires fan out. A cell that is mostly
# macro, pin channel or blockage gets none, because the channel clusters serve the channels.
# A level whose rows fill only part of its core gives the box of its rows, in um, as spare_grid_area.
if {[info exists spare_grid_area]} {
  lassign [lmap value $spare_grid_area { dbu $value }] core_x0 core_y0 core_x1 core_y1
} else {
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
}
set pitch [dbu $spare_grid_pitch]
set columns [expr {max(1, round(double($core_x1 - $core_x0) / $pitch))}]
set grid_rows [expr {max(1, round(double($core_y1 - $core_y0) / $pitch))}]

# A grid cell whose corners stand farther than the reach from its centre is cut once more across
# its longer side. A narrow area, such as a spine two pitches wide, needs this.
set reach [dbu $spare_reach]
while {hypot(double($core_x1 - $core_x0) / $columns, double($core_y1 - $core_y0) / $grid_rows) / 2 > $reach} {
  if {double($core_x1 - $core_x0) / $columns > double($core_y1 - $core_y0) / $grid_rows} {
    incr columns
  } else {
    incr grid_rows
  }
}
set step_x [expr {double($core_x1 - $core_x0) / $columns}]
set step_y [expr {double($core_y1 - $core_y0) / $grid_rows}]
puts [format "spare grid %d x %d, pitch %.2f x %.2f um" $columns $grid_rows [um $step_x] [um $step_y]]

for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set window [list [expr {round($core_x0 + $column * $step_x)}] [expr {round($core_y0 + $grid_row * $step_y)}] \
      [expr {round($core_x0 + ($column + 1) * $step_x)}] [expr {round($core_y0 + ($grid_row + 1) * $step_y)}]]
    lassign $window wx0 wy0 wx1 wy1
    set open_length 0
    set moment_x 0.0
    set moment_y 0.0
    set levels_in_cell 0
    foreach y $level_ys {
      if {$y >= $wy0 && $y + $row_height <= $wy1} {
        incr levels_in_cell
        foreach span [free_spans $y $wx0 $wx1 $soft_blockages] {
          lassign $span low high
          incr open_length [expr {$high - $low}]
          set moment_x [expr {$moment_x + ($high - $low) * ($low + $high) / 2.0}]
          set moment_y [expr {$moment_y + ($high - $low) * ($y + $row_height / 2.0)}]
        }
      }
    }
    set share [expr {$levels_in_cell ? double($open_length) / ($levels_in_cell * ($wx1 - $wx0)) : 0.0}]
    set target_x [expr {$open_length ? $moment_x / $open_length : ($wx0 + $wx1) / 2.0}]
    set target_y [expr {$open_length ? $moment_y / $open_length : ($wy0 + $wy1) / 2.0}]
    if {$share < $spare_grid_open_share} {
      puts [format "grid cell at %.2f %.2f um is %.0f%% open, no cluster" [um $target_x] [um $target_y] [expr {100 * $share}]]
      continue
    }
    set place [find_place $target_x $target_y $window $soft_blockages]
    if {$place eq ""} {
      flow_error [format "no free sites for a spare cluster in the grid cell at %.2f %.2f um" [um $target_x] [um $target_y]]
    }
    make_cluster grid {*}$place
  }
}

# Channel clusters
# The grid clusters below a channel already reach its mouth. The channel's own cluster stands at
# mid-height of the part that they leave unreached, so it reaches the ends of that part alike. At the
# mid-height of the whole channel it would stand too far from the far end of a tall channel.
set clearance [dbu $spare_pin_clearance]
foreach channel $channels {
  lassign $channel macro edge box
  lassign $box cx0 cy0 cx1 cy1
  set grid_centres [lmap cluster $clusters { lrange $cluster 2 3 }]
  set unreached {}
  for {set y [expr {$cy0 + $row_height / 2}]} {$y < $cy1} {incr y $row_height} {
    foreach x [list $cx0 $cx1] {
      set nearest Inf
      foreach centre $grid_centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > $reach} {
        lappend unreached $y
        break
      }
    }
  }
  if {[llength $unreached] > 0} {
    set target_y [expr {([tcl::mathfunc::min {*}$unreached] + [tcl::mathfunc::max {*}$unreached]) / 2.0}]
  } else {
    set target_y [expr {($cy0 + $cy1) / 2.0}]
  }
  switch $edge {
    west  { set window [list $cx0 $cy0 [expr {$cx1 - $clearance}] $cy1]; set target_x $cx0 }
    east  { set window [list [expr {$cx0 + $clearance}] $cy0 $cx1 $cy1]; set target_x $cx1 }
    south { set window [list $cx0 $cy0 $cx1 [expr {$cy1 - $clearance}]]; set target_x [expr {($cx0 + $cx1) / 2.0}] }
    north { set window [list $cx0 [expr {$cy0 + $clearance}] $cx1 $cy1]; set target_x [expr {($cx0 + $cx1) / 2.0}] }
  }
  set place [find_place $target_x $target_y $window {}]
  if {$place eq ""} {
    flow_error "no free sites for a spare cluster in the pin channel of $macro"
  }
  make_cluster channel {*}$place
  puts [format "channel of %s: %.2f to %.2f um, unreached by the grid %s, cluster at %.2f um" $macro [um $cy0] [um $cy1] \
    [expr {[llength $unreached] ? [format "%.2f to %.2f um" [um [tcl::mathfunc::min {*}$unreached]] [um [tcl::mathfunc::max {*}$unreached]]] : "nowhere"}] \
    [um [lindex $clusters end 3]]]
}

# Spares kept as they are
# Repair must neither size, remove nor buffer a spare gate or its tie net. The flops stay free,
# because the tree builder connects them.
foreach cluster $clusters {
  foreach inst [lindex $cluster 4] {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets "spare_[lindex $cluster 0]_low"]
}

# Record of the spares
# One line a cell with its master, place, orientation and the net on each signal pin ("-" for none),
# against which later stages are compared.
set record [open $report_dir/spares_cells.txt w]
foreach cluster $clusters {
  foreach inst [lindex $cluster 4] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $record [list [lindex $cluster 0] [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [lsort $pins]]
  }
}
close $record

# Cluster list and reach
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_c* [$inst getName]]} {
    continue
  }
  lappend logic $inst
}
set channel_file [open $report_dir/spares.txt w]
set spare_count 0
set spare_area 0.0
foreach cluster $clusters {
  lassign $cluster name kind x y cells
  puts $channel_file [format "cluster %s %s %.3f %.3f %d" $name $kind [um $x] [um $y] [llength $cells]]
  incr spare_count [llength $cells]
  foreach inst $cells {
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
close $channel_file

set farthest 0.0
set farthest_cell ""
foreach inst $logic {
  lassign [box_of $inst] x0 y0 x1 y1
  set nearest Inf
  foreach cluster $clusters {
    set nearest [expr {min($nearest, hypot(($x0 + $x1) / 2.0 - [lindex $cluster 2], ($y0 + $y1) / 2.0 - [lindex $cluster 3]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $inst
  }
}
set summary [format "%d clusters (%d grid, %d channel), %d spare cells of %d, %.1f%%, %.1f um2; farthest logic cell %s at %.2f um" \
  [llength $clusters] [llength [lsearch -all -index 1 $clusters grid]] [llength [lsearch -all -index 1 $clusters channel]] \
  $spare_count [expr {$spare_count + [llength $logic]}] [expr {100.0 * $spare_count / ($spare_count + [llength $logic])}] \
  $spare_area [$farthest_cell getName] [um $farthest]]
puts $summary
set channel_file [open $report_dir/spares_reach.rpt w]
puts $channel_file $summary
close $channel_file
if {$farthest > $reach} {
  puts [format "warning: a logic cell stands %.2f um from the nearest cluster, more than %.1f um" [um $farthest] $spare_reach]
}
