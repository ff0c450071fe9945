# Bad case of the spare check: faults in the first four clusters of a level
# A NAND2 of c00 becomes a NOR2, an input of c01 is left open, the data input of a c02 flop is left
# open, and an inverter of c03 drives the buffer of its own cluster.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

[$block findInst spare_c00_nand2_0] swapMaster [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
[[$block findInst spare_c01_nor2_0] findITerm A] disconnect
[[$block findInst spare_c02_flop_0] findITerm D] disconnect
set net [odb::dbNet_create $block spare_case_wire]
[[$block findInst spare_c03_inv_0] findITerm Y] connect $net
[[$block findInst spare_c03_buf] findITerm A] disconnect
[[$block findInst spare_c03_buf] findITerm A] connect $net
write_def $::env(CASE_OUT)
