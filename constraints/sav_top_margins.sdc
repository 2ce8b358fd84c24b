# Penang-SAV top, implementation margins for timing across the hierarchy
#
# Sourced after the mode's constraints by the flow and by the top's timing
# stages, never by sign-off or flat timing, whose budgets stay as
# constraints/sav_top.sdc gives them.
#
# The flow times the lanes through their views, where flat timing reads
# each lane's netlist and parasitics, and two differences follow:
# - Port budgets count from the mean clock arrival at the registers. Across
#   the hierarchy that mean takes in the lanes' registers, whose leaves the
#   clock reaches later than the top's, so an input's budget starts later
#   there: 16.4 ps on top run 14 with lane run 8, 17.3 ps with the late
#   change's lanes.
# - A path into a lane ends at the lane's register in flat timing and at
#   the view's setup arc in the top. On top run 14 the path from the event
#   merge's skid buffer into lane 4's event register read -4.2 ps in flat
#   timing with the late change's lanes, whose top part sign-off passed.
# The core clock's data inputs are therefore timed with 40 ps more of their
# budget used outside, and every check at a lane's clock pin with 30 ps
# more setup uncertainty.

set flat_input_margin 40
set flat_lane_margin 30

foreach {ports budget} [list {desc_valid[*] desc_data[*]} 450 {evt_ready} 500] {
  set_input_delay {*}$core_outside -max [expr {$budget + $flat_input_margin}] [get_ports $ports]
}
set lane_clock_pins [get_pins -quiet g_lane*.u_lane/core_clk]
if {[llength $lane_clock_pins] != 8} {
  error "sav_top_margins: found [llength $lane_clock_pins] lane clock pins, expected 8"
}
set_clock_uncertainty -setup [expr {35 + $flat_lane_margin}] $lane_clock_pins
