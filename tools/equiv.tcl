# Equivalence of a slice netlist with its RTL, with its inputs in the EQUIV_* variables of flow/synth.mk

# A failure before the proof exits with 5, the checker's status for a check that could not run, so
# that it is never read as a difference.
try {
  set top $::env(EQUIV_TOP)
  set threads $::env(EQUIV_THREADS)

  # The checker refuses paths through symbolic links and inputs in its working folder, so it runs in
  # the resolved folder and reads everything from the folder below.
  set folder [exec realpath -m $::env(EQUIV_FOLDER)]
  file delete -force $folder
  file mkdir $folder/in

  # Reference
  # Scan chains are stitched in the layout, so the reference and the netlist lose their scan outputs
  # and scan_en is held low below.
  set options [list --top $top --threads $threads --remove-port scan_out]
  foreach module $::env(EQUIV_MACROS) {
    lappend options --blackbox $module
  }
  exec {*}$::env(SYNTH_RUN) ref {*}$options --findings $folder/in/reference.findings -o $folder/in/reference.v \
    {*}$::env(EQUIV_MACRO_MODELS) {*}$::env(EQUIV_SOURCES) >@stdout 2>@stderr

  # An x or an open case in the RTL may take any value in the netlist, which the job must allow.
  set golden_x free
  set channel [open $folder/in/reference.findings]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> kind] && $kind in {x z undriven full_case parallel_case}} {
      puts "reference finding: $line"
      set golden_x dont_care
    }
  }
  close $channel

  # Netlist without its scan outputs
  set channel [open $::env(EQUIV_NETLIST)]
  set text [read $channel]
  close $channel
  set header_end [string first ";" $text [string first "module $top" $text]]
  set header [string range $text 0 $header_end]
  regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $header {} header
  set text $header[string range $text $header_end+1 end]
  regsub -line {^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text
  set channel [open $folder/in/netlist.v w]
  puts -nonewline $channel $text
  close $channel

  # Hints
  # EQUIV_STAGES may name the stages of several syntheses. A metal change keeps the base layout's names and
  # adds registers of the patched RTL on spare flops, so it takes the hints of both.
  set hints {}
  foreach stages $::env(EQUIV_STAGES) {
    set name [expr {[llength $hints] == 0 ? "stages" : "stages[llength $hints]"}]
    file copy $stages $folder/in/$name
    lappend hints 'in/$name'
  }

  # Job
  set quoted {}
  foreach library [concat $::env(EQUIV_LIBS) $::env(EQUIV_MACRO_LIBS)] {
    lappend quoted '$library'
  }
  set clocks {}
  foreach clock $::env(EQUIV_CLOCKS) {
    lappend clocks '$clock'
  }
  set channel [open $folder/job.yaml w]
  puts $channel "input_paths: \['in/reference.v', 'in/netlist.v'\]"
  puts $channel "verilog_design1_top: '$top'"
  puts $channel "verilog_design2_top: '$top'"
  puts $channel "liberty_files: \[[join $quoted {, }]\]"
  puts $channel "mode: replace"
  puts $channel "golden_x: $golden_x"
  puts $channel "coarse_cells: true"
  puts $channel "clock: \[[join $clocks {, }]\]"
  puts $channel "constants: {scan_en: 0}"
  puts $channel "ignored_cells: \['TAPCELL*'\]"
  puts $channel "hints: \[[join $hints {, }]\]"
  puts $channel "threads: $threads"
  puts $channel "budget_wall_s: $::env(EQUIV_WALL_SECONDS)"
  puts $channel "report_json: 'report.json'"
  puts $channel "log_file: 'eqcheck.log'"
  close $channel
} on error message {
  puts stderr $message
  exit 5
}

# Proof
# The exit status is the checker's own, and only 0 is a proof.
cd $folder
set status [catch {exec {*}$::env(EQUIV_RUN) --config job.yaml >@stdout 2>@stderr} message options]
if {$status == 0} {
  exit 0
}
set code [lindex [dict get $options -errorcode] 0]
if {$code eq "CHILDSTATUS"} {
  exit [lindex [dict get $options -errorcode] 2]
}
puts stderr $message
exit 5
