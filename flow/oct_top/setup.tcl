# Libraries, design and constraints of the top, read by every stage
source $::env(FLOW_COMMON)/flow.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(TOP_LAYOUT_DIR)
set report_dir $::env(TOP_REPORT_DIR)
file mkdir $layout_dir $report_dir

# Timing libraries, slow corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] end]
  }
}
read_liberty $::env(SLICE_LIB)

# Design
if {$::env(TOP_DB_IN) eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(SLICE_LEF)
  read_verilog $::env(TOP_NETLIST)
  link_design oct_top
} else {
  read_db $::env(TOP_DB_IN)

  # Routing layers
  # The top routes signals on M2 to M7 and keeps M8 and M9 for the supply mesh.
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Constraints
# The layout times the shift paths at the core clock as well, so scan_en gets its buffer tree and
# the chains get hold repair.
set scan_en_free 1
read_sdc_checked $::env(TOP_SDC)
# scan_en is held low in functional mode and shift runs at 10 ns, so no mode times its setup at the
# core clock. Only that check is dropped, so hold on its paths is still repaired.
set_false_path -setup -from [get_ports scan_en]
run_hook constraints

# Parasitics
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells kept out of repair
# SLVT stays out until a path needs it, because the specification caps its share of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
