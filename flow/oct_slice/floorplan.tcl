# Slice floorplan
source $::env(FLOW_DIR)/setup.tcl

# Outline
# 1832 sites by 244 rows make a core of 98.928 x 65.88 um, and the 0.54 um margin gives a die of
# 100.008 x 66.96 um. The margin keeps the edge rails inside the die.
initialize_floorplan -site asap7sc7p5t -sites 1832 -rows 244 -core_space 0.54
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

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

# The pins sit 0.096 um apart on M4, so a macro is placed where its first pin lies on an M4 track.
# That lowers it from the core's north edge by less than one track.
set channel [expr {round(8.0 * $dbu)}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set east [$core xMax]
foreach entry [lreverse $macros] {
  set inst [lindex $entry 2]
  set master [$inst getMaster]
  set pin_box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {$east - [$master getWidth]}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {[$core yMax] - [$master getHeight]}]
  set y [expr {$y - ($y + $pin_centre - $m4_origin) % $m4_step}]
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
