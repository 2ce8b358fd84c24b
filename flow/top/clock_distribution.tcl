# Core clock distribution

# The registers are split into groups of equal size by recursive bisection
# of their locations. Each group gets a tap buffer at its centre, under
# which the tree builder makes a short leaf tree. The taps are joined by a
# matched binary tree that follows the bisection: each node stands midway
# between its two children, so both branches have the same length, and a
# branch longer than the repeater spacing gets evenly spaced repeaters. A
# trunk of repeaters runs from the clock pin to the root, and the lanes'
# clock pins hang on their own branch from the root (lane_clock.tcl then
# brings each lane's registers level with the top's).
namespace eval ::clock_distribution {
  variable block [ord::get_db_block]
  variable master [[ord::get_db] findMaster [expr {[info exists ::env(TOP_CLOCK_BUFFER)] ? $::env(TOP_CLOCK_BUFFER) : {BUFx24_ASAP7_75t_L}}]]
  variable spacing [ord::microns_to_dbu [expr {[info exists ::env(TOP_CLOCK_SPACING)] ? $::env(TOP_CLOCK_SPACING) : 120.0}]]
  variable count 0
  variable buffers {}
  variable tap_nets {}
  variable tap_members {}
  variable depth [expr {[info exists ::env(TOP_CLOCK_TAP_DEPTH)] ? $::env(TOP_CLOCK_TAP_DEPTH) : 5}]
}

# Split a list of {iterm x y} in two at the median of its longer side
proc ::clock_distribution::split {sinks depth} {
  if {$depth == 0 || [llength $sinks] < 2} {
    return [list leaf $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list node [split [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [split [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# Make a buffer at a location with its output on a new clock net
proc ::clock_distribution::buffer {x y kind} {
  variable block
  variable master
  variable count
  variable buffers
  set inst [odb::dbInst_create $block $master clock_${kind}_$count]
  set net [odb::dbNet_create $block clock_${kind}_net_$count]
  incr count
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend buffers $inst
  return $inst
}

# Drive an input from a net through repeaters along an L-shaped path, x
# first or, with order yx, y first
proc ::clock_distribution::wire {net from_x from_y iterm to_x to_y {order xy}} {
  variable spacing
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set distance [expr {$length * $k / double($repeaters + 1)}]
    if {$order eq "yx"} {
      lassign [along $from_y $from_x $to_y $to_x $distance] y x
    } else {
      lassign [along $from_x $from_y $to_x $to_y $distance] x y
    }
    set repeater [buffer $x $y repeater]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $iterm connect $net
}

# Point at a distance along the L-shaped path from one point to another
proc ::clock_distribution::along {from_x from_y to_x to_y distance} {
  set run_x [expr {abs($to_x - $from_x)}]
  if {$distance <= $run_x} {
    return [list [expr {$from_x + ($to_x >= $from_x ? $distance : -$distance)}] $from_y]
  }
  return [list $to_x [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($distance - $run_x)}]]
}

# Build a subtree and return {input_iterm x y length}, where length is the
# wire from the subtree's input to each of its taps. Two subtrees are joined
# at the point that gives both the same length to their taps, so that every
# tap lies at one wire length from the root.
proc ::clock_distribution::build {tree} {
  variable tap_nets
  if {[lindex $tree 0] eq "leaf"} {
    set sinks [lindex $tree 1]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks])}]
    set tap [buffer $x $y tap]
    set net [[$tap findITerm Y] getNet]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    variable tap_members
    dict set tap_members [$tap getName] [lmap sink $sinks {[[lindex $sink 0] getInst] getName}]
    return [list [$tap findITerm A] $x $y 0.0]
  }
  lassign [build [lindex $tree 1]] left_input left_x left_y left_length
  lassign [build [lindex $tree 2]] right_input right_x right_y right_length
  set distance [expr {abs($right_x - $left_x) + abs($right_y - $left_y)}]
  set from_left [expr {max(0.0, min($distance, ($distance + $right_length - $left_length) / 2.0))}]
  lassign [along $left_x $left_y $right_x $right_y $from_left] x y
  set node [buffer $x $y node]
  set net [[$node findITerm Y] getNet]
  wire $net $x $y $left_input $left_x $left_y
  wire $net $x $y $right_input $right_x $right_y
  set length [expr {max($left_length + $from_left, $right_length + $distance - $from_left)}]
  return [list [$node findITerm A] $x $y $length]
}

# Collect the register clock pins on the core clock's port net
set clock_net [$::clock_distribution::block findNet core_clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 976 "clock distribution: net core_clk not found"
}
set sinks {}
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  if {[[$inst getMaster] isBlock]} {
    lappend lane_pins [list $iterm $x $y]
  } else {
    lappend sinks [list $iterm $x $y]
  }
}
# Keep registers outside the spine's band off the bisection
# A register in the south strip (the west reset synchronizer, placed near
# its pin) made its group's leaf tree 200 ps long. Such registers get taps
# of their own, fed along the south strip from the clock pin, and the
# balance brings them level with the rest.
set block $::clock_distribution::block
set band_low 1e12
set band_high -1e12
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_low [expr {min($band_low, [$box yMax])}]
  } else {
    set band_high [expr {max($band_high, [$box yMin])}]
  }
}
set margin [ord::microns_to_dbu 10.0]
set band_sinks {}
set outliers {}
foreach sink $sinks {
  set y [lindex $sink 2]
  if {$y < $band_low - $margin || $y > $band_high + $margin} {
    lappend outliers $sink
  } else {
    lappend band_sinks $sink
  }
}
lassign [::clock_distribution::build [::clock_distribution::split $band_sinks $::clock_distribution::depth]] root_input root_x root_y root_length

# Group the outliers within 30 um of each other
set outlier_groups {}
foreach sink $outliers {
  set placed 0
  for {set k 0} {$k < [llength $outlier_groups]} {incr k} {
    set first [lindex $outlier_groups $k 0]
    if {abs([lindex $first 1] - [lindex $sink 1]) + abs([lindex $first 2] - [lindex $sink 2]) < [ord::microns_to_dbu 30.0]} {
      lset outlier_groups $k [concat [lindex $outlier_groups $k] [list $sink]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend outlier_groups [list $sink] }
}

# Lanes' branch from the root
set lane_node [::clock_distribution::buffer $root_x $root_y lanes]
set lane_net [[$lane_node findITerm Y] getNet]
foreach pin $lane_pins {
  lassign $pin iterm x y
  $iterm disconnect
  ::clock_distribution::wire $lane_net $root_x $root_y $iterm $x $y
}

# Trunk from the clock pin to the root
set root [::clock_distribution::buffer $root_x $root_y root]
set root_net [[$root findITerm Y] getNet]
$root_input connect $root_net
[$lane_node findITerm A] connect $root_net
set port [$::clock_distribution::block findBTerm core_clk]
set port_box [$port getBBox]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} { $iterm disconnect }
}
set pin_x [$port_box xMin]
set pin_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 0.27]}]
set pin_buffer [::clock_distribution::buffer $pin_x $pin_y pin]
[$pin_buffer findITerm A] connect $clock_net
set pin_net [[$pin_buffer findITerm Y] getNet]
::clock_distribution::wire $pin_net $pin_x $pin_y [$root findITerm A] $root_x $root_y yx
foreach group $outlier_groups {
  lassign [::clock_distribution::build [list leaf $group]] tap_input tap_x tap_y
  ::clock_distribution::wire $pin_net $pin_x $pin_y $tap_input $tap_x $tap_y
}

global_connect
detailed_placement
set ::clock_tap_nets $::clock_distribution::tap_nets
set ::clock_tap_members $::clock_distribution::tap_members
set ::clock_register_root [[$root_input getInst] getName]
utl::info FLW 979 [format "clock distribution: %d registers under %d taps (%d outside the spine's band), %d buffers, root at (%.1f, %.1f) um" \
  [llength $sinks] [llength $::clock_tap_nets] [llength $outliers] [llength $::clock_distribution::buffers] \
  [ord::dbu_to_microns [expr {round($root_x)}]] [ord::dbu_to_microns [expr {round($root_y)}]]]
