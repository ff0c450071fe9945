# Read-back of timing views, netlist, parasitics and constraints in the timer at one corner
source [file join [file dirname [info script]] parasitics.tcl]

proc step {view} {
  puts "READ $view"
  flush stdout
}

proc fail {view message} {
  puts "FAIL $view: $message"
  flush stdout
}

# A path must come out of a report, or the views read did not join up.
proc expect_path {view args} {
  sta::redirect_string_begin
  report_checks -path_delay max -digits 1 {*}$args
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
    fail $view "no path in report_checks $args"
  }
}

# Libraries of the kit, then the views
step kit
foreach library $::env(RB_KIT_LIBS) {
  read_liberty $library
}
foreach {view path} $::env(RB_LIBS) {
  step $view
  read_liberty $path
}

# Netlist
set netlist_view [lindex $::env(RB_NETLIST) 0]
step $netlist_view
read_verilog [lindex $::env(RB_NETLIST) 1]
link_design $::env(RB_TOP)

# Parasitics
if {$::env(RB_SPEF) ne ""} {
  lassign $::env(RB_SPEF) view path
  step $view
  read_spef $path
  set loaded [unannotated_loaded_drivers]
  if {[llength $loaded] > 0} {
    fail $view "[llength $loaded] loaded drivers lack parasitics, such as [lindex $loaded 0]"
  }
}

# Constraints
# A timing view alone is read with a plain clock and zero port delays.
if {$::env(RB_SDC) ne ""} {
  lassign $::env(RB_SDC) path_view path
  step $path_view
  read_sdc $path
  if {[llength [all_clocks]] == 0} {
    fail $path_view "no clock"
  }
} else {
  set path_view [lindex $::env(RB_LIBS) end-1]
  step $path_view
  create_clock -name core_clk -period 943 [get_ports core_clk]
  set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
  set_output_delay 0 -clock core_clk [all_outputs]
}
expect_path $path_view

# Paths through the block
if {$::env(RB_BLOCK) ne ""} {
  lassign $::env(RB_BLOCK) view cell
  set copies [get_cells -filter "ref_name == $cell"]
  if {[llength $copies] == 0} {
    fail $view "no copy of $cell"
  } else {
    expect_path $view -through [get_pins -of_objects [lindex $copies 0] -filter "direction == output"]
  }
}
puts "READBACK DONE"
