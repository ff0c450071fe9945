# Synthesis of one level at the slow corner, with its inputs in the SYNTH_* variables of flow/synth.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the units (ps and fF). The register
# files' Liberty is in ns and pF and is read last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# DFFHQx4 has no scan twin, so the scan swap after the floorplan could not replace it.
set_dont_use {DFFHQx4_ASAP7_75t_*}

# Registers
# Sign-off's RTL check pairs registers by name, so synthesis keeps constant and equal registers
# and stores each value in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# We aim 5% inside the clock, which costs under 1% of cell area on the slice, to leave room for
# the scan flops and the hold padding that the layout adds.
set_layout_estimate -figures {aim 0.95}
synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt

# Cell summary
# Logic cells leave out buffers and tie cells, as sign-off counts them against the planned size.
set all 0
set logic 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  incr all
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [get_property $cell ref_name]
  if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
    incr logic
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set channel [open $out/summary.rpt w]
puts $channel [format "%-28s %s" design $top]
puts $channel [format "%-28s %d" cells $all]
puts $channel [format "%-28s %d" "logic cells" $logic]
puts $channel [format "%-28s %d" registers [expr {[llength [all_registers -cells]] - $macros}]]
puts $channel [format "%-28s %d" macros $macros]
puts $channel [format "%-28s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / ($all - $macros)}]]
puts $channel [format "%-28s %.1f" "cell area (um2)" $cell_area]
puts $channel [format "%-28s %.1f" "macro area (um2)" $macro_area]
puts $channel [format "%-28s %.1f" "worst slack, ideal (ps)" [worst_slack -max]]
puts $channel [format "%-28s %.1f" "total negative slack (ps)" [total_negative_slack -max]]
close $channel

write_netlist $out/$top.v
