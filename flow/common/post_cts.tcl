# Port budgets follow the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
source $::env(ZSR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
