# Timing model of one level at one corner, from its routed netlists and extracted parasitics
source [file join [file dirname [info script]] parasitics.tcl]

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}

# Netlists
# At the top the slices are read from their own netlist, so the model is timed flat through them.
set top $::env(VIEW_TOP)
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Constraints
# The copy read here has no set_driving_cell lines, because a driver on the clock port would be
# counted into every arc of the model. The model takes no port delays, so the budgets are read as
# before the tree, which spares the flat top the search for a mean arrival over every slice register.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The register files have only a typical view. The slice constraints give them twice the cell derate,
# and the top constraints cannot name them, so a flat top adds it here.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files] > 0} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}

# Parasitics
# The kit has one set of extraction rules, so one SPEF of each level serves every corner.
read_spef $::env(VIEW_SPEF)
set block_copies {}
if {[info exists ::env(VIEW_BLOCK)] && $::env(VIEW_BLOCK) ne ""} {
  set block_copies [get_cells -hierarchical -filter "ref_name == $::env(VIEW_BLOCK)"]
  if {[llength $block_copies] == 0} {
    puts "FLOW ERROR: no copy of $::env(VIEW_BLOCK) in $top"
    exit 1
  }
  foreach copy $block_copies {
    read_spef -path [get_full_name $copy] $::env(VIEW_BLOCK_SPEF)
  }
}
set loaded [unannotated_loaded_drivers]
if {[llength $loaded] > 0} {
  puts "FLOW ERROR: [llength $loaded] loaded drivers lack parasitics, such as [lindex $loaded 0]"
  exit 1
}

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
puts "wrote $::env(VIEW_LIB) from $top with [llength $block_copies] block copies"
