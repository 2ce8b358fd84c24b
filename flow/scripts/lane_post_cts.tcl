# Lane timing repair after the clock tree

# Keep the SRAM clock and scan input buffers from the repairs
set kept_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]] || [string match scan_in_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_buffers
  }
}
if {$kept_buffers != 11} {
  utl::error FLW 969 "lane repair: $kept_buffers SRAM clock and scan input buffers found, expected 11"
}
# The hold repair must not buffer a scan input's own short net, whose only
# load is kept (RSZ-3009 stopped the first try of lane run 6)
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_in_port_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Repair setup and hold on the built tree
# The clock gates' enables get 25 ps more setup for this repair only: their
# clock comes early, and lane run 3 lost 26 ps on them from this repair to
# sign-off (-10.6 ps at u_pending's gates). The extra uncertainty is taken
# off again, so the written SDC and the later repairs keep the clock's own
# 35 ps (see flow/lane/config.mk for why not a larger margin everywhere).
set gate_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
if {![llength $gate_clock_pins]} {
  utl::error FLW 960 "lane repair: no clock gate found"
}
set_clock_uncertainty -setup 60 $gate_clock_pins
utl::info FLW 961 "lane repair: [llength $gate_clock_pins] clock gates held to 25 ps more setup"
# The pending-write buffer's write paths get the slack that the plan
# reserves at lane freeze for the late change's refusal term (40 ps at SS,
# doc/plan.rst, Late change), as extra uncertainty for this repair only.
set refusal_pins [get_pins -of_objects [get_cells -hierarchical \
  {u_pending.g_entry*.g_way*.u_iid_gate.u_gate u_pending.entry_valid* u_pending.entry_changed* s4_event_kind*}] -filter "name == CLK"]
if {[llength $refusal_pins] < 30} {
  utl::error FLW 967 "lane repair: [llength $refusal_pins] pending-buffer write gates and registers found, expected at least 30"
}
set_clock_uncertainty -setup 75 $refusal_pins
utl::info FLW 968 "lane repair: [llength $refusal_pins] pending-buffer write gates and registers held to 40 ps more setup"
repair_timing_helper
unset_clock_uncertainty -setup $gate_clock_pins
unset_clock_uncertainty -setup $refusal_pins
detailed_placement
check_placement -verbose
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
