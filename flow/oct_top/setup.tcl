# Libraries, design and constraints of the top, read by every stage
source $::env(FLOW_COMMON)/flow.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(TOP_LAYOUT_DIR)
set report_dir $::env(TOP_REPORT_DIR)
file mkdir $layout_dir $report_dir

# Release settings
# TOP_FLOW_DIR names the release's folder, which holds its settings and the scripts of its own.
source $::env(TOP_FLOW_DIR)/settings.tcl

# Timing libraries
# Placement times the slow corner alone. A stage from the clock tree on asks for several corners and
# gets those of the release's settings.
if {![info exists corners]} {
  set corners ss
}
if {[llength $corners] > 1} {
  set corners $tree_corners
  define_corners {*}$corners
}
# The kit also holds a later FF view of the RVT simple cells whose arcs differ from those of the
# other corners, so the earliest file of each group is read, as the platform does.
set slice_libs [dict create ss $::env(SLICE_LIB) ff $::env(SLICE_LIB_FF)]
if {"tt" in $corners} {
  dict set slice_libs tt $::env(SLICE_LIB_TT)
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*]] 0]
    }
  }
  read_liberty {*}$corner_option [dict get $slice_libs $corner]
}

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
  # The top routes signals on M2 to M7 and keeps M8 and M9 for the supply mesh. Clock nets that
  # reach no register, that is the trunk, the H-tree and the upper levels of the trees, stay on
  # M6 and M7 above the spine's signal wiring.
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# Constraints
# The layout times the shift paths at the core clock as well, so scan_en gets its buffer tree and
# the chains get hold repair. The SDC drops the setup checks of the scan ports in functional mode
# and keeps their hold checks, which is all that the shift paths through them need at this clock,
# so the flow adds no exception of its own for them.
set scan_en_free 1
read_sdc_checked $::env(TOP_SDC)
# scan_en is held low in functional mode and shift runs at 10 ns, so no mode times its setup at the
# core clock. Only that check is dropped, so hold on its paths is still repaired.
set_false_path -setup -from [get_ports scan_en]
run_hook constraints

# Every endpoint must be timed. The resets are bounded by set_max_delay and have no input delay,
# so only unconstrained endpoints count here.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained [utl::teeStringEnd]
  if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    flow_error "$count unconstrained endpoints:\n$unconstrained"
  }
}

# Constraints behind the tree
# The port budgets count from the mean clock arrival at the registers once the tree is built, so
# the stages behind the tree read the constraints again with clock_tree_built set.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc_checked $::env(TOP_SDC)
  set_false_path -setup -from [get_ports scan_en]
  run_hook constraints
}

# Parasitics
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Hold margin
# Every hold repair pads to 10 ps rather than 0, as in the slice, because the boundary paths that
# are timed here through the slice views are timed again in flat timing across both levels. 10 ps
# keeps about the +9.9 ps of hold that sign-off read on run T10.
set hold_margin 10

# Cells kept out of repair
# SLVT stays out until a path that LVT leaves short needs it, because the specification caps its
# share of cells.
set kept_out {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
set_dont_use $kept_out

# Hold repair
# The cells of hold_kept_out are kept out while it runs and allowed again after.
proc repair_hold {args} {
  if {[llength $::hold_kept_out] == 0} {
    repair_timing -hold {*}$args
    return
  }
  set_dont_use $::hold_kept_out
  repair_timing -hold {*}$args
  unset_dont_use $::hold_kept_out
  set_dont_use $::kept_out
}

# Port buffers
# Each signal port must meet exactly one buffer or inverter and nothing else, so that the outside
# sees one small pin and the inside never sees the port's wire. This gives the ports that don't.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set buffered 0
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      set master [[[lindex [$net getITerms] 0] getInst] getMaster]
      if {![$master isBlock]} {
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        set buffered [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      }
    }
    if {!$buffered} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Filler cells
# Each gap takes fillers of the threshold voltage beside it, decap cells first and plain fillers
# in what is left.
proc place_fillers {} {
  set fillers {}
  foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
}
