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

# Cut the rows under the keep-out, because tapcell only cuts rows around macros and would put taps inside it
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
puts "lane_place: cut [llength $cut_rows] rows under the keep-out"
