# Skew bound of the tree builder, which otherwise spends skew on data paths
lappend clock_tree_options -max_skew $clock_skew_limit

# The flow balances the spine and the always-on group against the slices itself, so the builder
# delays no tree to spare hold cells.
lappend clock_tree_options -no_tree_balance
