# port budgets move to the mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(TOP_SDC)

repair_timing_helper
detailed_placement
