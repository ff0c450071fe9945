# H-tree branches on M6 and M7, each level matched in length
set_net_routing -layers M6-M7 -match_length 1 $htree_root_nets
set_net_routing -layers M6-M7 -match_length 1 $htree_leg_nets
