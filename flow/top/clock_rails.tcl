# Clock buffers within reach of the supply stacks
#
# A cell's current runs along its row's M1 and M2 rails (18 nm wide) to the
# nearest via stacks of each supply, which stand under the M9 straps every
# 10 um for each net. A rail point between stacks a and b um away is fed as
# through a rail of a*b/(a+b) um, at most 2.5 um on the regular grid; a point
# past the last stack of a segment is fed through the whole stub. The rows of
# the 44 um gaps end 7.9 um past their last VSS stack at the east and 6.0 um
# before their first VDD stack at the west, and the spine's rails have spans of
# up to 20.5 um where top_post_pdn.tcl takes stacks out beside a lane's edge.
# The clock buffers (BUFx24, switching every cycle) draw the largest
# currents of the top, and two of them at such a row end gave top run 14's
# worst static drop (runs/top_run14.rst). Each buffer that drives a net of
# the clock network (a CLOCK net, or a net that a buffer drives from one)
# is therefore moved, within its own row or the next three, to the
# nearest free site where both of its rails reach a stack within the limit
# (TOP_CLOCK_RAIL_REACH, 3.0 um), and the placement is made legal again. A
# buffer still out of reach stops the flow. The rule runs in the clock
# tree's stage (flow/top/top_post_cts.tcl) and after the global route's
# repairs (flow/top/top_post_grt.tcl); the timing stage checks it, and the
# repair stage places its own clock cells by it and checks it.

namespace eval ::clock_rails {
  variable block [ord::get_db_block]
  variable limit [ord::microns_to_dbu [expr {[info exists ::env(TOP_CLOCK_RAIL_REACH)] ? $::env(TOP_CLOCK_RAIL_REACH) : 3.0}]]
  # {net {rail_y {{x0 x1 {stack_x ...}} ...}}}
  variable rails [dict create]
}

# The M2 rail segments of each supply with the x of the via stacks on them
proc ::clock_rails::collect {} {
  variable block
  variable rails
  set rails [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set segments [dict create]
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia]} {
          # A stack starts with a cut from M2 to M3
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
          dict lappend stacks $y [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN" && [[$sbox getTechLayer] getName] eq "M2"} {
          dict lappend segments $y [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
    set by_rail [dict create]
    dict for {y spans} $segments {
      set xs [expr {[dict exists $stacks $y] ? [lsort -integer -unique [dict get $stacks $y]] : {}}]
      set list {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        set on {}
        foreach x $xs {
          if {$x >= $x0 && $x <= $x1} { lappend on $x }
        }
        lappend list [list $x0 $x1 $on]
      }
      dict set by_rail $y $list
    }
    dict set rails $net_name $by_rail
  }
}

# The rail length that feeds a point of a supply's rail at y, or "" where
# no rail of that net runs there
proc ::clock_rails::reach {net_name y x} {
  variable rails
  set by_rail [dict get $rails $net_name]
  if {![dict exists $by_rail $y]} { return "" }
  foreach segment [dict get $by_rail $y] {
    lassign $segment x0 x1 stacks
    if {$x < $x0 || $x > $x1} continue
    set west ""
    set east ""
    foreach s $stacks {
      if {$s <= $x} { set west $s }
      if {$s >= $x && $east eq ""} { set east $s }
    }
    if {$west eq "" && $east eq ""} { return 1e12 }
    if {$west eq ""} { return [expr {$east - $x}] }
    if {$east eq ""} { return [expr {$x - $west}] }
    set a [expr {$x - $west}]
    set b [expr {$east - $x}]
    if {$a + $b == 0} { return 0 }
    return [expr {double($a) * $b / ($a + $b)}]
  }
  return ""
}

# The worse reach of a cell's two rails at its centre, placed at (x, y)
proc ::clock_rails::cell_reach {master x y} {
  set centre [expr {$x + [$master getWidth] / 2}]
  set worst 0
  set found 0
  foreach rail_y [list $y [expr {$y + [$master getHeight]}]] {
    foreach net_name {VDD VSS} {
      set r [reach $net_name $rail_y $centre]
      if {$r eq ""} continue
      incr found
      set worst [expr {max($worst, $r)}]
    }
  }
  return [expr {$found == 2 ? $worst : 1e12}]
}

# The nets of the clock network: every net of CLOCK type, and each net
# that a buffer, inverter or delay cell drives from one. A repair that puts
# a buffer into a clock net gives the buffer's new output net no type.
proc ::clock_rails::clock_nets {} {
  variable block
  set found [dict create]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found $net 1
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {[dict exists $found [$out getNet]]} continue
        dict set found [$out getNet] 1
        lappend queue [$out getNet]
      }
    }
  }
  return [dict keys $found]
}

# Give every net of the clock network the CLOCK type, so that each later
# stage sees it; returns the number of nets typed here
proc ::clock_rails::type_clock_nets {} {
  set typed 0
  foreach net [clock_nets] {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr typed
    }
  }
  return $typed
}

# The buffers and inverters that drive a net of the clock network
proc ::clock_rails::clock_drivers {} {
  set drivers {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { lappend drivers $inst }
    }
  }
  return [lsort -unique $drivers]
}

proc ::clock_rails::out_of_reach {} {
  variable limit
  set found {}
  foreach inst [clock_drivers] {
    lassign [$inst getLocation] x y
    if {[cell_reach [$inst getMaster] $x $y] > $limit} { lappend found $inst }
  }
  return $found
}

# Occupied spans of the rows: {row_y {{x0 x1} ...}}, from every placed
# cell and every hard placement blockage and exclusive region that covers
# a row
proc ::clock_rails::occupied {} {
  variable block
  set taken [dict create]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [[$row getBBox] yMin]
  }
  set rows [lsort -integer -unique $rows]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach ry $rows {
      if {$ry + $height <= $y0} continue
      if {$ry >= $y1} break
      dict lappend taken $ry [list $x0 $x1]
    }
  }
  return $taken
}

# The nearest free row site, in this row or up to three rows away (or
# the given number of rows, and of um along them, for another script), where a
# cell of this master reaches both supplies within the limit
proc ::clock_rails::nearest_site {inst taken {rows 3} {along 20.0}} {
  variable block
  variable limit
  set master [$inst getMaster]
  set width [$master getWidth]
  lassign [$inst getLocation] x0 y0
  set best ""
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    if {abs($ry - $y0) > $rows * [$master getHeight]} continue
    set site_width [[$row getSite] getWidth]
    set lo [expr {max([$box xMin], $x0 - [ord::microns_to_dbu $along])}]
    set hi [expr {min([$box xMax] - $width, $x0 + [ord::microns_to_dbu $along])}]
    set lo [expr {[$box xMin] + (($lo - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set spans {}
    if {[dict exists $taken $ry]} {
      foreach span [dict get $taken $ry] {
        lassign $span s0 s1
        if {$s1 > $lo && $s0 < $hi + $width} { lappend spans $span }
      }
    }
    for {set x $lo} {$x <= $hi} {incr x $site_width} {
      set cost [expr {abs($x - $x0) + abs($ry - $y0)}]
      if {$cost >= $best_cost} continue
      set free 1
      foreach span $spans {
        lassign $span s0 s1
        if {$s0 < $x + $width && $x < $s1} { set free 0; break }
      }
      if {!$free} continue
      if {[cell_reach $master $x $ry] <= $limit} {
        set best [list $x $ry [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  return $best
}

::clock_rails::collect

# ::clock_rails_mode: 'mend' (the default) moves the buffers out of reach;
# 'check', on a routed top, moves nothing and stops the stage on a buffer
# out of reach; 'procs' only defines the procedures for another script
set clock_rails_mode [expr {[info exists ::clock_rails_mode] ? $::clock_rails_mode : "mend"}]
if {$clock_rails_mode eq "procs"} {
  return
}
if {$clock_rails_mode eq "check"} {
  set far [::clock_rails::out_of_reach]
  utl::info FLW 988 [format "clock rails: %d of %d clock buffers stand over %.1f um of rail from a supply stack" \
    [llength $far] [llength [::clock_rails::clock_drivers]] [ord::dbu_to_microns $::clock_rails::limit]]
  if {[llength $far]} {
    utl::error FLW 989 "clock rails: out of reach: [lmap inst [lrange $far 0 9] {$inst getName}]"
  }
  return
}

set clock_rail_typed [::clock_rails::type_clock_nets]
set clock_rail_moved 0
set clock_rail_before [llength [::clock_rails::out_of_reach]]
for {set round 0} {$round < 3} {incr round} {
  set far [::clock_rails::out_of_reach]
  if {![llength $far]} break
  set taken [::clock_rails::occupied]
  foreach inst $far {
    set site [::clock_rails::nearest_site $inst $taken]
    if {$site eq ""} continue
    # The orientation first: setLocation places the box's lower left
    # corner for the orientation that the cell has then
    lassign $site x y orient
    lassign [$inst getLocation] from_x from_y
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    incr clock_rail_moved
    puts [format "clock rails: %s (%s) moved from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
      [[$inst getMaster] getName] [ord::dbu_to_microns $from_x] [ord::dbu_to_microns $from_y] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  detailed_placement
}
set far [::clock_rails::out_of_reach]
utl::info FLW 986 [format "clock rails: %d nets typed CLOCK; %d of %d clock buffers stood over %.1f um of rail from a supply stack, %d moves, %d left" \
  $clock_rail_typed $clock_rail_before [llength [::clock_rails::clock_drivers]] [ord::dbu_to_microns $::clock_rails::limit] \
  $clock_rail_moved [llength $far]]
if {[llength $far]} {
  utl::error FLW 987 "clock rails: out of reach: [lmap inst [lrange $far 0 9] {$inst getName}]"
}
