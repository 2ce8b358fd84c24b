# Lane timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Repair setup and hold on the built tree
# Setup to 35 ps here, where the global route's repair keeps 15 ps (see
# flow/lane/config.mk for the figures behind both).
set ::env(SETUP_SLACK_MARGIN) 35
repair_timing_helper
detailed_placement
check_placement -verbose
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
