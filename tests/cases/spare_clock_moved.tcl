# Bad case of the spare check: the first spare flop of the top on another clock
# CASE_CLOCK names the new clock as "port NAME" or "INSTANCE PIN", as a slice gate's output.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set flops [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^spare_c\d\d_flop_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $flops] == 0} {
  error "no spare flop in $::env(CASE_DEF)"
}
lassign $::env(CASE_CLOCK) owner pin
if {$owner eq "port"} {
  set clock [[$block findBTerm $pin] getNet]
} else {
  set clock [[[$block findInst $owner] findITerm $pin] getNet]
}

set flop [$block findInst [lindex $flops 0]]
set before [[[$flop findITerm CLK] getNet] getName]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock
puts "[$flop getName] CLK moved from $before to [$clock getName]"
write_def $::env(CASE_OUT)
