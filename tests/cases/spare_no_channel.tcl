# Bad case of the spare check: the slice without its channel clusters
# Every cluster that stands within 8 um west of a register file goes, and each chain closes over
# the removed flops, so that only the channel clusters are missing.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set depth [expr {8 * [$block getDefUnits]}]

# Channel clusters
set removed {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set channel [$macro getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[regexp {^spare_(c\d\d)_} [$inst getName] -> cluster] && [$box xMax] <= [$channel xMin] &&
        [$box xMin] >= [$channel xMin] - $depth && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      dict set removed $cluster 1
    }
  }
}
if {[dict size $removed] == 0} {
  error "no spare cluster in a pin channel of $::env(CASE_DEF)"
}

# Removal, with the chain joined around each flop
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d\d)_} [$inst getName] -> cluster] || ![dict exists $removed $cluster]} continue
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    foreach pin [concat [$scan_out getITerms] [$scan_out getBTerms]] {
      if {$pin ne [$inst findITerm QN]} {
        $pin disconnect
        $pin connect $scan_in
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts "removed the clusters [dict keys $removed]"
write_def $::env(CASE_OUT)
