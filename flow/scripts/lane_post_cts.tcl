# Lane timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
