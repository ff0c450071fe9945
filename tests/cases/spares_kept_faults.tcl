# Bad input for the check of the spare cells: the final 2.1 slice with five faults made in the
# session, each of a kind that a repair could make. The database refuses to change a dont_touch cell
# or net, so each fault lifts the mark, makes the change and puts the mark back. The check must name
# every one.
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_slice_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# A gate sized up
set gate [$block findInst spare_c00_nand2_0]
$gate setDoNotTouch 0
$gate swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]
$gate setDoNotTouch 1

# A buffer on a tie net
set tie_net [$block findNet spare_c01_low]
set gate [$block findInst spare_c01_inv_0]
$tie_net setDoNotTouch 0
$gate setDoNotTouch 0
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] tie_buffer]
set buffered [odb::dbNet_create $block tie_buffered]
set load [$gate findITerm A]
$load disconnect
$load connect $buffered
[$buffer findITerm A] connect $tie_net
[$buffer findITerm Y] connect $buffered
$tie_net setDoNotTouch 1
$gate setDoNotTouch 1

# A flop off the clock
[[$block findInst spare_c02_flop_0] findITerm CLK] disconnect

# A gate output taken
set gate [$block findInst spare_c03_xnor2]
$gate setDoNotTouch 0
[$gate findITerm Y] connect [odb::dbNet_create $block taken_output]
$gate setDoNotTouch 1

# A gate no longer dont_touch
[$block findInst spare_c04_and2] setDoNotTouch 0

set spare_record $::env(SPARE_RECORD)
set spare_chains $::env(SPARE_CHAINS)
set spare_report $report_dir/spares_kept.rpt
source $::env(FLOW_COMMON)/spares_kept.tcl
