# REPAIR AFTER THE TREE
# The SDC counts port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
