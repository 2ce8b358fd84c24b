# Register clock-pin slew on an extraction of the routed top
#
# The specification holds the registers' clock pins to 60 ps of slew at TT.
# ::clock_slew::read reads every register clock pin's slew at the given
# corner, in the session's timer with the extraction loaded, and returns a
# dict: worst (ps), pin (the worst pin's name), over (pins over the limit),
# pins (pins read) and nets ({db net  worst slew} of the leaf nets with a pin
# over the threshold). A pin without a slew stops the script.

namespace eval ::clock_slew {
  variable limit 60.0
}

proc ::clock_slew::pin_slew {pin corner} {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {![string is double -strict $slew]} {
        error "clock_slew: no slew at the $corner corner for [get_full_name $pin]: $slew"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc ::clock_slew::read {corner threshold} {
  variable limit
  set clock_pins [get_pins -quiet -hierarchical */CLK]
  if {![llength $clock_pins]} {
    error "clock_slew: no register clock pin found"
  }
  set result [dict create worst 0.0 pin "" over 0 pins [llength $clock_pins] nets [dict create]]
  foreach pin $clock_pins {
    set slew [pin_slew $pin $corner]
    if {$slew > [dict get $result worst]} {
      dict set result worst $slew
      dict set result pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      dict incr result over
    }
    if {$slew > $threshold} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set nets [dict get $result nets]
      if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
        dict set nets $net $slew
      }
      dict set result nets $nets
    }
  }
  return $result
}
