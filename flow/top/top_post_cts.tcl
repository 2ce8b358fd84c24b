# Top timing repair after the clock tree

# Split long clock wires
# In top run 10's sign-off the tree's leaf buffers at the relay bands took
# up to 185 ps from their parent's wire (68 fF, about 300 um of M5), and
# the top's registers spread over 276 ps at SS against the flow's
# estimate of 157 ps.
repair_clock_nets -max_wire_length 100

# Clock buffers within reach of the supply stacks, before the balance
# measures the tree, and again for the balance buffers and after the
# repairs' placements
source $::env(TOP_DIR)/clock_rails.tcl

# Balance the taps, then the lanes' clock pins against the top's registers
source $::env(TOP_DIR)/clock_balance.tcl
source $::env(TOP_DIR)/lane_clock.tcl
source $::env(TOP_DIR)/clock_rails.tcl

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

# Hold delay cells for the descriptor inputs
# The capture registers stand beside their pins, and the inputs' minimum
# delay is 0 from the mean clock arrival, so each capture register needs
# about 120 ps more data delay at FF than its pin gives: the late clock
# with its 5% derate at a leaf against the early mean. The first run with
# the registers at their pins stopped with RSZ-0060 after 12,574 BUFx2
# hold buffers. The platform bars the HB delay cells with *xp*; HB4xp67
# gives about 36 ps at FF against 13 ps for BUFx2, so they are freed for
# this repair, and the buffer limit is raised from 20% to 60% of the cells.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
if {[llength $hold_cells] < 4} {
  utl::error FLW 975 "top repair: HB delay cells not found"
}
unset_dont_use $hold_cells
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose

# Repair again on the legal placement
# Detailed placement moves a repair buffer that fell over a lane to the
# nearest free row, which can be far from its net.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 60
detailed_placement
source $::env(TOP_DIR)/clock_rails.tcl
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
