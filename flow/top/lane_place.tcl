# Lane placement and monitor keep-out

source $::env(TOP_DIR)/lane_outline.tcl

# Place lanes 0-3 west to east in the top row (R0) and lanes 4-7 below them (MX), pins facing the spine
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sav_lane"} {
    continue
  }
  if {![regexp {g_lane\\?\[([0-7])} [$inst getName] -> lane]} {
    error "lane_place: cannot read the lane number of [$inst getName]"
  }
  set x [lindex $column_x [expr {$lane % 4}]]
  if {$lane < 4} {
    set y $top_row_y
    set orientation R0
  } else {
    set y $bottom_row_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "lane_place: lane %d at (%.3f, %.3f) %s" $lane $x $y $orientation]
  incr placed
}
if {$placed != 8} {
  error "lane_place: found $placed sav_lane instances, expected 8"
}

# Block the monitor keep-out and its clearance for cells, and for routing on M1-M7
set x1 [expr {round(($monitor_x - $monitor_clearance) * $micron)}]
set y1 [expr {round(($monitor_y - $monitor_clearance) * $micron)}]
set x2 [expr {round(($monitor_x + $monitor_size + $monitor_clearance) * $micron)}]
set y2 [expr {round($die_height * $micron)}]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
puts [format "lane_place: monitor keep-out at (%.3f, %.3f), blocked from (%.3f, %.3f) to (%.3f, %.3f)" $monitor_x $monitor_y \
  [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}] [expr {$x2 / double($micron)}] [expr {$y2 / double($micron)}]]

# Cut the rows that cross a box, keeping their parts west and east of it
proc cut_rows {block x1 y1 x2 y2} {
  set cut_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y2 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box xMax] > $x1} {
      lappend cut_rows $row
    }
  }
  foreach row $cut_rows {
    set box [$row getBBox]
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orientation [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x + (($x2 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $spacing
    }
  }
  return [llength $cut_rows]
}

# Cut the rows under the keep-out, because tapcell only cuts rows around macros and would put taps inside it
set count [cut_rows $block $x1 $y1 $x2 $y2]
puts "lane_place: cut $count rows under the keep-out"

# Cut the rows in the plain gaps between neighbouring lanes of a row
# Above a lane the top has no horizontal layer, since the lanes block M2
# to M6. Buffers that the placement repair strings along a long net were
# legalized into these gaps at the height where the net crossed a lane, so
# the net had to cross the lane (top run of commit 53b07cd: global route
# overflow at the channel between lanes 5 and 6 grew from 11,443 to 17,903
# gcells from the fifth to the tenth extra pass). With no rows in these
# gaps every top cell stands in the spine or the strips, where the nets have
# tracks both ways. The soft blockages of the hook before global placement
# did not bind the repair's buffers.
#
# Two kinds of gap keep their rows:
# - The gap between lane columns 0 and 1 (44 um, for the monitor keep-out),
#   which holds the relay registers of the lanes beside it. Top run 11 cut
#   its rows too, and the detailed placement moved the 571 and 619 cells
#   that the hooks had put there out to the nearest rows.
# - The south row's channel between columns 2 and 3, up which the event
#   output's 98 nets run 167 um from the merge in the spine to their pins.
#   With no rows there, the repair could put no buffer along them, and in
#   top run 11 each was one wire with up to 487 ps of slew at SS against
#   320 ps (sign-off's slew check, 40 pins over).
set lanes_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sav_lane"} continue
  set box [$inst getBBox]
  dict lappend lanes_by_row [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set plain_width [expr {round(($channel_width + 0.5) * $micron)}]
set event_channel_x [expr {round(([lindex $column_x 3] - 1.0) * $micron)}]
set gaps 0
set cut_gaps 0
set gap_rows 0
dict for {row_y lanes} $lanes_by_row {
  set lanes [lsort -integer -index 0 $lanes]
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set left [lindex $lanes [expr {$i - 1}]]
    set right [lindex $lanes $i]
    incr gaps
    set x1 [lindex $left 1]
    set x2 [lindex $right 0]
    set south [expr {$row_y < round($top_row_y * $micron)}]
    if {$x2 - $x1 > $plain_width} {
      puts [format "lane_place: rows kept in the %.2f um gap at x %.3f" [expr {($x2 - $x1) / double($micron)}] [expr {$x1 / double($micron)}]]
      continue
    }
    if {$south && $x1 < $event_channel_x && $x2 > $event_channel_x} {
      puts [format "lane_place: rows kept in the event output's channel at x %.3f" [expr {$x1 / double($micron)}]]
      continue
    }
    incr gap_rows [cut_rows $block $x1 $row_y $x2 [lindex $right 2]]
    incr cut_gaps
  }
}
if {$gaps != 6 || $cut_gaps != 3} {
  error "lane_place: found $gaps gaps between lanes with $cut_gaps to cut, expected 6 and 3"
}
puts "lane_place: cut $gap_rows rows in $cut_gaps of the $gaps gaps between lanes"
