# Slice floorplan
source $::env(FLOW_DIR)/setup.tcl

# Outline
# The core is sized for the specification's 53% utilization, counted as sign-off counts it: cells,
# taps and macros over the core. A trial layout in a core of 91.8 x 61.8 um routed 1,974 um2 of cells
# without taps, and its taps covered 0.73% of the core. With the register files' 1,030 um2 the core
# needs (1,974 + 1,030) / (0.53 - 0.0073) = 5,747 um2. The cell area grows as the core shrinks, by
# about 19 um2 for each 100 um2 here, so the figures are taken from a layout close to the result.
# The core is 1.49 times as wide as it is tall, the shape that gives the die its 1.2:1 with four
# slices in each column beside the spine. Of the width, 65.4 um go to the register file row with its
# pin channels, and the rest is the band along the pin edge, which holds the port registers and
# queues. The 0.54 um margin keeps the edge rails inside the die.
set routed_cell_area 1974.0
set tap_share 0.0073
set utilization 0.53
set aspect 1.49
set core_margin 0.54
set pin_channel 8.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_area 0.0
set macro_row 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set macro_row [expr {$macro_row + double([$master getWidth]) / $dbu + $pin_channel}]
  }
}
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($routed_cell_area + $macro_area) / ($utilization - $tap_share)}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
# The port registers and both queues need a band of about 20 um along the pin edge.
set pin_band [expr {$sites * $site_width - $macro_row}]
if {$pin_band < 20.0} {
  flow_error "a core of $sites sites leaves [format %.1f $pin_band] um beside the register file row"
}
puts [format "outline: %d sites by %d rows, core %.3f x %.3f um, pin band %.1f um" $sites $rows \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $pin_band]

initialize_floorplan -site asap7sc7p5t -sites $sites -rows $rows -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# Register files
# They stand in one row along the north edge, the taller context files to the west, each with its
# pin channel on its west side. The row ends at the east edge, so the band along the pin edge stays
# free for the port registers and queues.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$master getHeight] [$inst getName] $inst]
  }
}
set macros [lsort -index 1 $macros]
set macros [lsort -integer -decreasing -index 0 $macros]
if {[llength $macros] != 4} {
  flow_error "expected four register files, found [llength $macros]"
}

# The pins sit on a 0.048 um grid on M4, so a macro is placed where its first pin lies on an M4
# track, which lowers it from the core's north edge by less than one track. The pin column also
# lies on an M5 track, so that a via from M5 can land on each pin. Some context file pins touch a
# supply bar of the macro on one side, and a via beside such a pin needs an M4 jog into the bar,
# which the router could not clear.
set channel [expr {round($pin_channel * $dbu)}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set east [$core xMax]
foreach entry [lreverse $macros] {
  set inst [lindex $entry 2]
  set master [$inst getMaster]
  set pin_box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {$east - [$master getWidth]}]
  set x [expr {$x - ($x + $pin_centre_x - $m5_origin) % $m5_step}]
  set y [expr {[$core yMax] - [$master getHeight]}]
  set y [expr {$y - ($y + $pin_centre_y - $m4_origin) % $m4_step}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  set east [expr {$x - $channel}]
}

# Taps
# The halo keeps rows 1.08 um clear of every macro, which leaves the pins room for their vias.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Pin channels
# A soft blockage over each channel and 4 um of its mouth keeps global placement out, so the wires
# from the macro pins can turn south. Legalization and repair may still put cells there.
set mouth [expr {round(4.0 * $dbu)}]
foreach entry $macros {
  set box [[lindex $entry 2] getBBox]
  set region [list [expr {([$box xMin] - $channel) / double($dbu)}] [expr {([$box yMin] - $mouth) / double($dbu)}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  create_blockage -region $region -soft
}

# Pin access
# Each register file pin is reached on M4 from the west. A strip of M5 blockage along the pin column
# keeps vias off the pins, because the short M4 piece under such a via takes a patch for its area,
# and the router laid those patches into the macro's supply bars. The strip ends 0.5 um west of the
# column, so the M4 wire to a pin is always long enough by itself.
set m5 [[ord::get_db_tech] findLayer M5]
set access_reach [expr {round(0.5 * $dbu)}]
set access_cover [expr {round(0.1 * $dbu)}]
foreach entry $macros {
  set box [[lindex $entry 2] getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $access_reach}] [$box yMin] \
    [expr {[$box xMin] + $access_cover}] [$box yMax]
}

# Pins
# Every signal pin is on M4 along the west edge, which faces the spine. The clock takes the middle
# of the edge, the descriptor input the south half and the record output and configuration bus the
# north half. Each scan chain has its ends near the quarter of the slice that it threads.
[$block findBTerm core_clk] setSigType CLOCK

set die_north [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$die_north / 2.0}]
set quarter [expr {[$core dy] / 4.0 / $dbu}]
set core_south [expr {[$core yMin] / double($dbu)}]
foreach chain {0 1 2 3} {
  set band_south [expr {$core_south + $chain * $quarter}]
  place_edge_pins [list "scan_in\[$chain\]"] west M4 [expr {$band_south + 0.8}] [expr {$band_south + 1.2}]
  place_edge_pins [list "scan_out\[$chain\]"] west M4 [expr {$band_south + $quarter - 1.2}] [expr {$band_south + $quarter - 0.8}]
}
place_edge_pins {core_clk} west M4 [expr {$middle - 0.1}] [expr {$middle + 0.1}]
place_edge_pins {rst_n scan_en} west M4 [expr {$middle - 1.0}] [expr {$middle - 0.3}]
place_edge_pins {busy} west M4 [expr {$middle + 0.3}] [expr {$middle + 1.0}]
place_edge_pins [concat in_credit in_valid [port_bits in_desc*]] west M4 1.0 [expr {$middle - 1.1}]
set north_pins [concat out_credit out_valid [port_bits out_rec*] cfg_req cfg_we [port_bits cfg_addr*] \
  [port_bits cfg_wdata*] cfg_ack [port_bits cfg_rdata*]]
place_edge_pins $north_pins west M4 [expr {$middle + 1.1}] [expr {$die_north - 1.0}]

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

save_stage $layout_dir floorplan
report_stage $report_dir floorplan
