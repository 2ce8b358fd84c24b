# Top hook after global placement: port registers, then scan chains

source [file join $::env(TOP_DIR) port_registers.tcl]

source [file join $::env(TOP_DIR) .. scripts scan_stitch.tcl]
::scan_stitch::init
set block [ord::get_db_block]

# Sort the top's scan flops by clock
set core_flops {}
set reg_flops {}
foreach inst [::scan_stitch::scan_flops] {
  set clock [[::scan_stitch::clock_net $inst] getName]
  switch -- $clock {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default {
      utl::error FLW 951 "top scan: [$inst getName] is clocked by $clock"
    }
  }
}

# Find the lanes
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst "g_lane\\\[$lane\\\].u_lane"]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "top scan: no lane $lane"
  }
  lappend lanes $inst
}

# Share the core flops out evenly
# The flops are cut into eight groups of equal size from west to east, and
# the lanes are taken in the same order, so that every chain has about the
# same length and runs through the top's flops nearest its lane.
set lane_order [lsort -real -index 1 [lmap inst $lanes {
  list $inst [lindex [::scan_stitch::centre $inst] 0]
}]]
array set share {}
set group 0
foreach strip [::scan_stitch::strips $core_flops 8] {
  set lane_inst [lindex $lane_order $group 0]
  set share([lsearch $lanes $lane_inst]) $strip
  incr group
}

proc port_xy {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Stitch chains 0 to 7 on core_clk
# Each runs from its scan_in port through the top's flops near its lane and
# then through the lane's four chains in turn.
for {set lane 0} {$lane < 8} {incr lane} {
  set flops [expr {[info exists share($lane)] ? $share($lane) : {}}]
  set elements [lmap inst [::scan_stitch::nearest_tour $flops {*}[port_xy "scan_in\[$lane\]"]] {list $inst SI QN}]
  for {set k 0} {$k < 4} {incr k} {
    lappend elements [list [lindex $lanes $lane] "scan_in\[$k\]" "scan_out\[$k\]"]
  }
  ::scan_stitch::chain $lane $elements
  utl::info FLW 953 "top scan: chain $lane has [llength $flops] top flops and lane $lane"
}

# Stitch chain 8 on reg_clk
# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port, so such a flop trades places with the one before it.
set elements [lmap inst [::scan_stitch::nearest_tour $reg_flops {*}[port_xy "scan_in\[8\]"]] {list $inst SI QN}]
set last [lindex $elements end 0]
if {[string match *_sync.meta* [$last getName]] && [llength $elements] > 1} {
  set elements [lreplace $elements end-1 end [lindex $elements end] [lindex $elements end-1]]
}
::scan_stitch::chain 8 $elements
utl::info FLW 954 "top scan: chain 8 has [llength $elements] flops"

set removed [::scan_stitch::sweep_ties]
::scan_stitch::check_all_stitched
utl::info FLW 955 "top scan: [llength $core_flops] core_clk and [llength $reg_flops] reg_clk flops on 9 chains, $removed tie cells removed"

