# The top with every slice copy read from its own netlist and parasitics, for the flat checks
proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set mode [required FLAT_MODE]
set corner [required FLAT_CORNER]
set stage [required FLAT_STAGE]
if {$stage ni {routed placed}} {
  fail "FLAT_STAGE is $stage, not routed or placed"
}
set estimate [expr {$stage eq "placed"}]
set label "$mode $corner"

# Placed netlists carry no tree and only estimated wires, so their figures never count as a pass.
if {$estimate} {
  set clocks [expr {[info exists ::propagated] ? "without a tree" : "ideal"}]
  puts "ESTIMATE: $label from placed netlists with estimated parasitics, clocks $clocks"
}

# Libraries
foreach lef [required FLAT_LEFS] {
  read_lef [readable $lef]
}
foreach library [required FLAT_LIBS] {
  read_liberty [readable $library]
}

# Netlists
set top [required FLAT_TOP]
set block [required FLAT_BLOCK]
set top_netlist [readable [required FLAT_TOP_NETLIST]]
read_verilog [readable [required FLAT_BLOCK_NETLIST]]
read_verilog $top_netlist
link_design -hier $top

# Block copies by name in the top netlist
set handle [open $top_netlist]
set copies [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" [read $handle]]
close $handle
set instances {}
foreach {match name} $copies {
  lappend instances [string trimleft $name \\]
}
set expected [required FLAT_BLOCK_COUNT]
if {[llength $instances] != $expected} {
  fail "[llength $instances] copies of $block in $top_netlist, $expected expected"
}

# Constraints
# A routed design has its tree, so the port budgets follow the mean clock arrival, unless the caller
# has set clock_tree_built to give them at the clock ports.
if {![info exists clock_tree_built]} {
  set clock_tree_built [expr {!$estimate}]
}
set sdc [readable [required FLAT_SDC]]
utl::teeStringBegin
set failed [catch {read_sdc $sdc} result]
set messages [utl::teeStringEnd]
if {$failed} {
  fail "reading $sdc: $result"
}
set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $messages]
if {[llength $unmatched] > 0} {
  fail "[llength $unmatched] warnings reading $sdc: [lindex $unmatched 0]"
}

# The register files have only a typical view. The slice constraints give them twice the cell derate,
# and the top constraints cannot name them, so the flat run adds it here.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files] == 0} {
  fail "no register file cells in the libraries"
}
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# The clock check propagates clocks on placed netlists too, to give the tree's checks a trial.
if {!$estimate || [info exists ::propagated]} {
  set_propagated_clock [all_clocks]
}

# Parasitics
read_spef [readable [required FLAT_TOP_SPEF]]
set block_spef [readable [required FLAT_BLOCK_SPEF]]
foreach instance $instances {
  read_spef -path $instance $block_spef
}

# Drivers without parasitics
# Unused macro outputs and open ports have no net to extract, so only a driver with loads counts.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
      -> unannotated unannotated_list partial partial_list]} {
  fail "the parasitic annotation report has no driver counts"
}
set loaded {}
foreach name [concat $unannotated_list $partial_list] {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
puts [format "drivers without parasitics %d, in part %d, with loads %d" $unannotated $partial [llength $loaded]]
if {!$estimate && [llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers lack parasitics, such as [lindex $loaded 0]"
}

# Registers without a clock
# Such a register would drop out of every check that follows, so each script counts them.
set registers [all_registers -edge_triggered]
set clocked {}
foreach clock [all_clocks] {
  lappend clocked {*}[all_registers -edge_triggered -clock $clock]
}
set unclocked [expr {[llength $registers] - [llength [lsort -unique $clocked]]}]
puts "registers [llength $registers], without a clock $unclocked"
