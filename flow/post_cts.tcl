# Port budgets move to the registers' mean clock arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LOWICK_SDC)
repair_timing_helper
detailed_placement
