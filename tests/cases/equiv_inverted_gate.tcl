# Bad input for the slice's equivalence check: a copy of the netlist with its first inverter
# turned into a buffer of the same threshold voltage. Run as: tclsh equiv_inverted_gate.tcl IN OUT

lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

if {![regsub {\mINV\w+_ASAP7_75t_(SL|L|R)\M} $text {BUFx2_ASAP7_75t_\1} text]} {
  puts stderr "no inverter in $input"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
