# Top hook after global placement: port registers, then scan chains

source [file join $::env(TOP_DIR) event_merge_place.tcl]
source [file join $::env(TOP_DIR) port_registers.tcl]

# Move the reg_req synchronizer into the spine
# Global placement put it beside its pin in the south strip, where the core
# clock has no other sink, and top run 10's sign-off clocked its first
# stage 170 ps after the mean of the port registers. The reset
# synchronizers stay by their pin: moved into the spine, the west one
# missed recovery by 19.7 ps at global route in a trial.
set spine_y 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sav_lane"} continue
  set box [$inst getBBox]
  set top_edge [ord::dbu_to_microns [$box yMax]]
  if {$top_edge < [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]] / 2 + 50} {
    set spine_y [expr {max($spine_y, $top_edge)}]
  }
}
set moved_sync 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_reg_core.u_request_sync.*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x [ord::microns_to_dbu [expr {$spine_y + 1.08 + $moved_sync * 0.27}]]
  incr moved_sync
}
if {$moved_sync != 2} {
  utl::error FLW 948 "top sync: found $moved_sync reg_req synchronizer flops, expected 2"
}
utl::info FLW 947 [format "top sync: reg_req synchronizer moved to the spine at y %.2f um" [expr {$spine_y + 1.08}]]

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
# Each runs from its scan_in port through the top's flops near its lane,
# then through the lane's four chains in turn, and ends on the top flop
# nearest its scan_out port, taken from any chain. The lane's scan_out comes
# 520 ps after its clock pin, so a chain that ended on the lane missed the
# scan_out budget by 150 ps on the wire to the south-west ports, and a last
# flop far from the port put its functional loads behind that wire. The
# last flop is neither a relay register nor a synchronizer's first stage.
proc last_flop {flops port} {
  lassign [port_xy $port] x y
  set best {}
  set best_distance {}
  foreach inst $flops {
    if {[string match {g_lane*u_station*} [$inst getName]] || [string match {*_sync.meta*} [$inst getName]]} continue
    lassign [::scan_stitch::centre $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 949 "top scan: no flop can end the chain at $port"
  }
  return $best
}

set free_flops $core_flops
for {set lane 0} {$lane < 8} {incr lane} {
  set chain_end($lane) [last_flop $free_flops "scan_out\[$lane\]"]
  set index [lsearch -exact $free_flops $chain_end($lane)]
  set free_flops [lreplace $free_flops $index $index]
}

for {set lane 0} {$lane < 8} {incr lane} {
  set flops {}
  foreach inst [expr {[info exists share($lane)] ? $share($lane) : {}}] {
    if {[lsearch -exact $free_flops $inst] >= 0} { lappend flops $inst }
  }
  set elements [lmap inst [::scan_stitch::nearest_tour $flops {*}[port_xy "scan_in\[$lane\]"]] {list $inst SI QN}]
  for {set k 0} {$k < 4} {incr k} {
    lappend elements [list [lindex $lanes $lane] "scan_in\[$k\]" "scan_out\[$k\]"]
  }
  lappend elements [list $chain_end($lane) SI QN]
  ::scan_stitch::chain $lane $elements
  utl::info FLW 953 "top scan: chain $lane has [llength $flops] top flops, lane $lane and [$chain_end($lane) getName]"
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

