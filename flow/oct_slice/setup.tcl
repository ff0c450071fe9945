# Libraries, design and constraints of the slice for every stage
source $::env(FLOW_COMMON)/flow.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(SLICE_LAYOUT_DIR)
set report_dir $::env(SLICE_REPORT_DIR)
file mkdir $layout_dir $report_dir

# Timing libraries
# Each session times one corner, slow unless the stage asks for another.
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] end]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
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
# the chains get hold repair.
set scan_en_free 1
read_sdc_checked $::env(SLICE_SDC)

# The timing views carry the libraries' own delays, so the tool's sign-off margins stay out of them.
if {![info exists timing_views]} {
  run_hook constraints
}

# Parasitics
source $platform/setRC.tcl

# Cells kept out of repair
# SLVT stays out until a path needs it, because the specification caps its share of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
