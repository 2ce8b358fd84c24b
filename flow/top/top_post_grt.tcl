# Top hook after global routing: clock buffers within reach of the supplies
#
# The global route's repairs can put a buffer into a clock net, after the
# clock tree's stage has placed every clock buffer within reach of the
# supply stacks (flow/top/clock_rails.tcl). The rule runs again here on the
# whole clock network, with the moved cells' nets routed again
# incrementally, and the guides that the detailed route reads are written
# again after it.
global_route -start_incremental
source $::env(TOP_DIR)/clock_rails.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_rails.rpt
write_guides $::env(RESULTS_DIR)/route.guide
