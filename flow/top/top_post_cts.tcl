# Top timing repair after the clock tree

# Balance the lanes' clock pins against the top's registers
source $::env(TOP_DIR)/lane_clock.tcl

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Repair slew on the nets that the lanes drive, then setup and hold on the
# built tree
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
