# Lane clock pins after the tree

# The tree builder puts the eight lanes on a macro tree of long wires: their
# clock pins saw 100 to 550 ps of slew and arrivals 190 ps apart. Each pin
# gets its own buffer beside it, and then as many more as bring the lane's
# registers level with the top's, that is the pin's arrival plus the lane's
# own insertion delay near the median arrival at the top's core_clk
# registers. The lane's insertion is its registers' late median arrival at
# the slow corner, which the lane views record (sav_lane_clock.txt).
proc lane_clock_insertion {views} {
  set file [file join $views sav_lane_clock.txt]
  if {![file exists $file]} {
    utl::error FLW 971 "lane clock: $file not found, write the lane views again"
  }
  set stream [open $file]
  set value [string trim [read $stream]]
  close $stream
  if {![string is double -strict $value]} {
    utl::error FLW 970 "lane clock: no number in $file"
  }
  return $value
}

proc lane_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_median {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "name==CLK"] {
    set clocks [get_property $pin clocks]
    if {[get_name $clocks] ne "core_clk"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set insertion [lane_clock_insertion $::env(LANE_VIEWS)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[register_median] - $insertion}]
utl::info FLW 972 "lane clock: lane insertion [format %.1f $insertion] ps, target pin arrival [format %.1f $target] ps"

# Buffer each pin, then add a buffer to every lane short of the target
# and measure again, until none is short
proc lane_clock_insert {lane step} {
  set pin [get_pins "g_lane\[$lane\].u_lane/core_clk"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  set offset [expr {[$inst getOrient] eq "MX" ? 2.0 : -2.0}]
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pin -location $location \
    -buffer_name lane_clock_${lane}_$step -net_name lane_clock_${lane}_$step
}

set buffer_count 0
for {set lane 0} {$lane < 8} {incr lane} {
  lane_clock_insert $lane 0
  incr buffer_count
}
for {set step 1} {$step < 10} {incr step} {
  estimate_parasitics -placement
  set short 0
  for {set lane 0} {$lane < 8} {incr lane} {
    if {[lane_clock_arrival [get_pins "g_lane\[$lane\].u_lane/core_clk"]] < $target - 12.0} {
      lane_clock_insert $lane $step
      incr buffer_count
      incr short
    }
  }
  if {!$short} break
}
estimate_parasitics -placement
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [get_pins "g_lane\[$lane\].u_lane/core_clk"]
  utl::info FLW 973 "lane clock: lane $lane pin at [format %.1f [lane_clock_arrival $pin]] ps, slew [format %.1f [get_property $pin slew_max_rise]] ps"
}
utl::info FLW 974 "lane clock: $buffer_count buffers on the lanes' clock pins"
