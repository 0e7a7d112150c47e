# After the tree: read the SDC again, so that port budgets count from the built tree's
# mean arrival, then repair setup and hold and legalize
set ::clock_tree_built 1
read_sdc $::env(NSU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
