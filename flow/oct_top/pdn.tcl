# Top power grid: rails in the spine, an M8 and M9 mesh over the die, vias down to the slices' M5 pins
source flow/oct_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps stand on a 40 um grid centred on the die, VDD and VSS alternating as on a checkerboard, each
# with a 16 um pad. The M9 straps are the block's supply pins, where a chip lands its bumps. They are
# 1.5 um wide, 1 um apart and repeated every 5 um, so every pad covers at least three straps of its
# own net wherever it stands. They cannot grow into the gap between the nets, because the spacing
# table asks 1 um beside any strap of 1 um or more. M8 takes the straps of the release's settings.
set bump_pitch 40.0
set pad_size 16.0
set mesh_pitch 5.0
set mesh_width 1.5
set die [$block getDieArea]
set centre_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set centre_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
set columns [expr {int(([um [$die dx]] - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(([um [$die dy]] - $pad_size) / $bump_pitch) + 1}]
set bumps {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$centre_x + ($i - ($columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {$centre_y + ($j - ($rows - 1) / 2.0) * $bump_pitch}]
    lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

# Each set of straps starts with VSS 6 um before the first bump, so that the pads nearest the core
# edge get straps of both nets.
set core [$block getCoreArea]
set first_bump_x [lindex $bumps 0 1]
set first_bump_y [lindex $bumps 0 2]
proc phase {value pitch} { expr {$value - floor($value / $pitch) * $pitch} }
set m9_offset [phase [expr {$first_bump_x - 6.0 - $mesh_width / 2 - [um [$core xMin]]}] $mesh_pitch]
set m8_offset [phase [expr {$first_bump_y - 6.0 - $m8_width / 2 - [um [$core yMin]]}] $m8_pitch]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]

# Spine straps
# Standard cells stand only in the spine, so its M5 straps are drawn there and nowhere else.
set spine_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set spine_x1 [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] xMax }]]
set m5_pitch 5.4
set m5_offset [expr {[um $spine_x0] - [um [$core xMin]] + 1.5}]
set m5_straps [expr {int(([um $spine_x1] - [um $spine_x0] - 3.0) / $m5_pitch) + 1}]

# Core grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset \
  -number_of_straps $m5_straps
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cut pitches above M5 are set by hand, because the default via arrays break the cut spacing rules.
# In the spine each stack from M5 to M8 keeps to two rows of cuts, or its landings on M6 and M7 would
# close most horizontal M6 tracks across the spine.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice grid
# The slices keep their supply pins on M5, so each M8 strap joins the pins of its net below it. These
# stacks keep to six rows of cuts, which land on M6 under 0.5 um tall: a stack under the full strap lands
# 1.5 um tall, which breaks the deck's 640 nm maximum width of M6 (M6.W.2), and two rows left too few cuts
# for the 2% drop budget.
define_pdn_grid -name slice -macro -cells oct_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

# Grid checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

# Feed points
# Each bump feeds the grid along the M9 straps of its net that lie wholly under its pad, at four
# points on each. The same points go to the sign-off configuration as its power sources.
set points {VDD {} VSS {}}
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  set net [[$swire getNet] getName]
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set strap_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    foreach bump $bumps {
      lassign $bump bump_net x y
      if {$bump_net ne $net || abs($strap_x - $x) + $mesh_width / 2 > $pad_size / 2} continue
      foreach step {-6 -2 2 6} {
        dict lappend points $net [list $strap_x [expr {$y + $step}]]
      }
    }
  }
}

set sources [open $report_dir/power_sources.toml w]
set summary [open $report_dir/bumps.txt w]
puts $summary "pitch_um $bump_pitch pad_um $pad_size columns $columns rows $rows mesh_pitch_um $mesh_pitch mesh_width_um $mesh_width"
foreach bump $bumps {
  puts $summary [format "%s %.3f %.3f" {*}$bump]
}
foreach net {VDD VSS} {
  set vsrc [open $layout_dir/bumps_$net.vsrc w]
  set entries {}
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, 1.6, 0.63" $x $y]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $sources "sources.$net = \[[join $entries {, }]\]"
  puts $summary "points_$net [llength $entries]"
}
close $sources
close $summary

save_stage $layout_dir pdn
