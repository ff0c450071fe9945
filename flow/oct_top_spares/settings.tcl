# Top settings of release 2.1: those of 2.0, with the pin buffers placed with the design and spare clusters
source flow/oct_top_1200/settings.tcl

# Pin buffers
# The floorplan keeps the first rows under each pin group free, and the placement stage puts every
# input's buffer there before the tree, so that each stands within 10 um of its pin in a straight
# line. The south edge has about 300 inputs over the spine's 50 um, and each buffer takes 0.38 um of
# row, so four rows give each pin about one and a half places beside it.
set pin_buffer_stage place
set pin_buffer_rows 4

# A ready input's own port buffer stands at its pin too and keeps its size there, a BUFx16f, which drives
# the queue logic behind it.
set ready_buffer BUFx16f_ASAP7_75t_L

# Spare clusters
# The cells of the slice's clusters, in the smallest sizes that repair itself may use. The flops
# come first, so that each row of a cluster holds one.
set spare_cells {
  flop_0  SDFHx1_ASAP7_75t_R
  flop_1  SDFHx1_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  and2    AND2x2_ASAP7_75t_R
  or2     OR2x2_ASAP7_75t_R
  ao21    AO21x1_ASAP7_75t_R
  oa21    OA21x2_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  xnor2   XNOR2x2_ASAP7_75t_R
  buf     BUFx4_ASAP7_75t_R
}

# Cluster places
# Clusters stand in two rows of about 3.9 um, on a grid of about 20 um over the spine's rows. Two
# columns of 25 um would leave the corners of a grid cell 16 um from its centre, beyond the reach of
# 15 um, so the spine gets three.
set spare_rows 2
set spare_grid_pitch 20.0
set spare_grid_open_share 0.25
set spare_reach 15.0
set spare_macro_keep_out 1.08
set spare_pin_clearance 2.0
set spare_scan_enable scan_en

# Setup repair in the ECO round
# The 2.1 slice views' tree is about 10 ps slower, and the completion ready cone, the top's worst path,
# ends the route at about -4 ps. The round repairs every endpoint under 10 ps on the extracted wires,
# so that sign-off's own extraction keeps a margin.
set eco_setup_margin 10.0
