# Lane hook after global placement: scan chains, then the checks

source $::env(LANE_SCRIPTS)/scan_stitch.tcl
::scan_stitch::init

# Four chains of equal length, cut from one sweep of the lane in bands of
# four rows. Flops behind one clock gate stay together, because shift paths
# between branches of the tree need hold buffers. The lane has one clock
# and no synchronizer, so it needs no lockup latch and no chain can end on
# a synchronizer's first stage.
set flops [::scan_stitch::order_by_branch [::scan_stitch::scan_flops] core_clk 1.08]
set total [llength $flops]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {($chain * $total) / 4}]
  set last [expr {(($chain + 1) * $total) / 4 - 1}]
  set elements [lmap inst [lrange $flops $first $last] {list $inst SI QN}]
  ::scan_stitch::chain $chain $elements
  utl::info FLW 937 "scan_stitch: chain $chain has [llength $elements] flops"
}
set removed [::scan_stitch::sweep_ties]
::scan_stitch::check_all_stitched
utl::info FLW 938 "scan_stitch: $total flops on 4 chains, $removed tie cells removed"

source $::env(LANE_SCRIPTS)/check_constraints.tcl
