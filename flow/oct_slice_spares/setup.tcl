# Libraries, design and constraints of the 2.1 slice for every stage
# The 2.0 setup, and the spare clusters that 2.1 adds to the same netlist.
source flow/oct_slice_1200/setup.tcl

# Spare clusters
# The gates take the smallest sizes that repair itself may use, so a spare that an ECO takes up
# drives its wires as the flow's own cells do. XNOR2x2 is narrower than XNOR2x1. The flops come
# first, so that each row of a cluster holds one.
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
# A pin channel row holds 5.6 um between its end caps, and the cells take 7.7 um in one row, so
# every cluster stands in two rows of 3.8 um. A grid pitch of about 20 um leaves no place in a grid
# cell farther than about 14 um from its centre, inside the reach of 15 um.
set spare_rows 2
set spare_grid_pitch 20.0
set spare_grid_open_share 0.25
set spare_reach 15.0
set spare_macro_keep_out 1.08
set spare_pin_clearance 2.0
set spare_clock_net core_clk
set spare_scan_enable scan_en

# Chains
# Every chain of the level stays within this share of the chains' mean, spare flops included.
set spare_chain_balance 10.0
