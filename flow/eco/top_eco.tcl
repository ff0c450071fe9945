# Top of release 1.1
# The top's own layout is that of 1.0, and the ECO's slice has the abstract of 1.0. The database is written
# again as the ECO's top, so that sign-off compares the two and the hand-off views come from one place.
read_db $::env(TOP_DB_IN)
set block [ord::get_db_block]
set out $::env(ECO_TOP_DIR)
file mkdir $out

set slice [[ord::get_db] findMaster oct_slice]
if {$slice eq "NULL"} {
  error "the top database has no oct_slice master"
}
puts "oct_slice abstract: [llength [$slice getMTerms]] pins, [expr {[$slice getWidth] / double([$block getDefUnits])}] x [expr {[$slice getHeight] / double([$block getDefUnits])}] um"

write_db $out/oct_top.odb
write_def $out/oct_top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $out/oct_top.v
