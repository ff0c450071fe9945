# Bad case of the spare check: the pin buffer of one top input moved 20 um from its place
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set buffer [[lindex [[[$block findBTerm $::env(CASE_PORT)] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
set step [expr {20 * [$block getDefUnits]}]
set core [$block getCoreArea]
$buffer setLocation $x [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? $y + $step : $y - $step}]
puts "[$buffer getName] moved 20 um from its place"
write_def $::env(CASE_OUT)
