# Bad case for the tap-arrival check: the tap buffer of slice 3 moved 80 um north along the spine
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

# The tap buffer is the driver of the slice's clock pin.
set block [ord::get_db_block]
set pin [[$block findInst u_slice3] findITerm core_clk]
set tap ""
foreach iterm [[$pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap [$iterm getInst]
  }
}
if {$tap eq ""} {
  puts "no driver on the clock pin of u_slice3"
  exit 1
}

lassign [$tap getLocation] x y
$tap setPlacementStatus PLACED
$tap setLocation $x [expr {$y + 80 * [$block getDefUnits]}]
puts "moved [$tap getName] from y = [expr {$y / 1000.0}] um to [expr {[lindex [$tap getLocation] 1] / 1000.0}] um"
write_def $::env(CASE_OUT)
