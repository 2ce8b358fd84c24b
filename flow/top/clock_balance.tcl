# Core clock tap balance

# The taps' branches have equal wire lengths, but their repeaters and leaf
# trees differ. Each tap whose registers' mean arrival lies more than half a
# buffer's delay before the latest tap's gets a buffer at its input, and the
# arrivals are measured again, until no tap is early. The target stays that
# of the first measurement, so that a tap that overshoots does not raise it.
proc clock_tap_means {} {
  set means {}
  dict for {tap registers} $::clock_tap_members {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [get_property [get_pins "$register/CLK"] arrival_max_rise]}]
    }
    dict set means $tap [expr {$sum / [llength $registers]}]
  }
  return $means
}

# Bring every tap whose registers' mean lies more than 9 ps before the target
# up to it, a buffer at its input each step; returns the buffers added
proc clock_balance_taps {target tag} {
  set added 0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set means [clock_tap_means]
    utl::info FLW 980 [format "clock balance: %s step %d, tap means %.1f to %.1f ps, target %.1f ps" $tag $step \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
    if {$step == 0 && $tag eq "taps"} {
      dict for {tap mean} $means {
        set inst [[ord::get_db_block] findInst $tap]
        lassign [$inst getLocation] x y
        utl::report [format "  %-16s at (%6.1f, %6.1f) input %6.1f ps, registers %6.1f ps" $tap \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_property [get_pins $tap/A] arrival_max_rise] $mean]
      }
    }
    set early 0
    dict for {tap mean} $means {
      if {$mean > $target - 9.0} continue
      set inst [[ord::get_db_block] findInst $tap]
      lassign [$inst getLocation] x y
      set name ${tap}_${tag}_$step
      # Far-off taps take a whole repeater a step
      set cell [expr {$mean < $target - 60.0 ? "BUFx24_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 540}]]] \
        -buffer_name $name -net_name ${name}_net
      incr added
      incr early
    }
    if {!$early} break
  }
  return $added
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_buffers [clock_balance_taps [tcl::mathfunc::max {*}[dict values [clock_tap_means]]] balance]
detailed_placement
estimate_parasitics -placement
set means [clock_tap_means]
utl::info FLW 981 [format "clock balance: %d buffers, tap means %.1f to %.1f ps" $balance_buffers \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Bring the registers late enough for the lanes
# A lane's registers sit its own insertion delay after its clock pin, and
# the lanes' branches cannot bring the farthest pin earlier than its wire
# allows. Where the latest pin plus the lane's insertion (and the buffer
# that lane_clock.tcl puts at each pin) lies after the registers' median,
# the register tree gets buffers at its root.
set lane_file [file join $::env(LANE_VIEWS) sav_lane_clock.txt]
set stream [open $lane_file]
set lane_insertion [string trim [read $stream]]
close $stream
proc clock_register_median {} {
  set arrivals [lsort -real [lmap pin [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*" *] -filter "name==CLK"] \
    {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set root_buffers 0
for {set step 0} {$step < 12} {incr step} {
  estimate_parasitics -placement
  set latest_lane [tcl::mathfunc::max {*}[lmap lane {0 1 2 3 4 5 6 7} \
    {get_property [get_pins "g_lane\[$lane\].u_lane/core_clk"] arrival_max_rise}]]
  set median [clock_register_median]
  set needed [expr {$latest_lane + 25.0 + $lane_insertion}]
  utl::info FLW 982 [format "clock balance: latest lane pin %.1f ps, register median %.1f ps, needed %.1f ps" $latest_lane $median $needed]
  if {$median >= $needed - 12.0} break
  set root_inst [[ord::get_db_block] findInst $::clock_register_root]
  lassign [$root_inst getLocation] x y
  set name clock_register_delay_$step
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $::clock_register_root/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 540}]]] \
    -buffer_name $name -net_name ${name}_net
  incr root_buffers
}
utl::info FLW 983 "clock balance: $root_buffers buffers at the register tree's root"

# Bring the taps outside the register tree level again
# The taps of the registers outside the spine's band (the west reset
# synchronizer) hang on the trunk from the clock pin, not under the register
# tree's root, so the root's buffers above left them behind: in top run 11
# the west reset synchronizer's register was clocked 70.0 ps before the mean
# of the port registers at SS (sign-off's port-register skew, limit 56 ps),
# after four root buffers. They are balanced again against the taps' latest
# mean now.
estimate_parasitics -placement
set late_target [tcl::mathfunc::max {*}[dict values [clock_tap_means]]]
set outlier_buffers [clock_balance_taps $late_target outlier]
detailed_placement
estimate_parasitics -placement
set means [clock_tap_means]
utl::info FLW 984 [format "clock balance: %d buffers after the root's, tap means %.1f to %.1f ps" $outlier_buffers \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
