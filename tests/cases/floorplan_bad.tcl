# Bad case for the floorplan check: the placed slice with one fault of each kind
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A register file mirrored, so its pins face east
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set macro [$block findInst [lindex $macros 0]]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM

# A descriptor pin moved to the east edge
set bterm [$block findBTerm in_credit]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 84}] 20004 [$die xMax] 20028
$bpin setPlacementStatus FIRM

# A supply pin on M6
set vdd [lindex [[$block findNet VDD] getBTerms] 0]
set bpin [odb::dbBPin_create $vdd]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M6] 1000 1000 20000 1288
$bpin setPlacementStatus FIRM

# A scan flop of chain 1 cut off from the one before it
set flops [lsort [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SI] disconnect

# A cell moved against the west edge of a register file
set cell [$block findInst [lindex $flops 0]]
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 5400}]

write_def $::env(CASE_OUT)
