# Skew bound of the tree builder, which otherwise spends skew on data paths
lappend clock_tree_options -max_skew $clock_skew_limit
