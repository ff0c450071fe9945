# Libraries, design and constraints of the slice for every stage
source $::env(FLOW_COMMON)/flow.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(SLICE_LAYOUT_DIR)
set report_dir $::env(SLICE_REPORT_DIR)
file mkdir $layout_dir $report_dir

# Timing libraries
# Each session times one corner, slow unless the stage asks for another. A stage that repairs hold
# names the slow and the fast corner together in SLICE_CORNERS, and then every library is read once
# for each. The register files have one typical view, which serves all corners.
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
set corners [expr {[info exists ::env(SLICE_CORNERS)] ? $::env(SLICE_CORNERS) : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
# Each group is named by the edition that synthesis and sign-off read. The kit's FF file of the RVT
# SIMPLE group is a later edition, whose XNOR and XOR cells have an arc that the SS edition lacks,
# so the timer passes that arc by (STA-1122) in sessions with both corners.
set library_editions {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach library_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach {group edition} $library_editions {
      read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$edition
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
  }
}

# Design
if {$::env(SLICE_DB_IN) eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(SLICE_NETLIST)
  link_design oct_slice
} else {
  read_db $::env(SLICE_DB_IN)

  # Routing layers
  # The slice routes on M2 to M5 and leaves M6 and up to the top. M1 carries the rails and the
  # cells' own pins.
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}

# Constraints
# The layout times the shift paths at the core clock as well, so scan_en gets its buffer tree and
# the chains get hold repair. scan_en is held low in functional mode and shift runs at 10 ns, so no
# mode times its setup at the core clock, and the layout drops only that check. The timing views
# keep it, because the top's shift mode times the slice's scan_en pin through them.
set scan_en_free 1
proc read_slice_constraints {} {
  read_sdc_checked $::env(SLICE_SDC)
  if {![info exists ::timing_views]} {
    set_false_path -setup -from [get_ports scan_en]
  }
  run_hook constraints
}
read_slice_constraints

# Parasitics
# Clock wires are estimated on M5, where the tree's trunks run. The platform's own clock wire value
# has almost three times the resistance of M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Cells kept out of repair
# SLVT stays out until a path needs it, because the specification caps its share of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Hold margin
# Every hold repair, the one on extracted parasitics too, pads to 10 ps rather than 0, because the
# slice's paths are timed again in flat timing across both levels, which the slice flow cannot see.
# 10 ps keeps the +10.4 ps of hold that sign-off read on run S5.
set hold_margin 10

# Hold repair takes the kit's delay cells, which the bar on weak cells above keeps out of every
# other repair. They pad a path in about half the area that BUFx2 chains take.
proc repair_hold_with_delay_cells {} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $delay_cells
}
