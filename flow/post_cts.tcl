# Port budgets follow the built tree, so the constraints are read again
# before timing repair (the flow skips its own repair after the tree).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
