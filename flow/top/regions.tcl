# Top floorplan regions

# Strips and gaps around the lanes (um)
set south_strip 15.12
set spine_height 75.06
set north_strip 5.94
set east_strip 12.0
set channel_width 12.0
set monitor_gap 44.0
set monitor_size 40.0
set monitor_clearance 2.0
set core_margin 1.08

# Lanes sit on the cell site and on the M3 and M5 tracks, so mirrored copies keep their pins on track
set x_grid 0.432
set y_grid 0.27

proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6)) * $grid}
}

# Size the west strip so that the monitor gap is centred a third of the way across
set west_strip [snap_up [expr {($lane_width + 2 * $channel_width + $east_strip - $monitor_gap / 2) / 2}] $x_grid]

# Place lane columns west to east
# Round the monitor gap up to keep its clearance, and the plain channels down to keep them within 12 um
set column_x [list $west_strip]
lappend column_x [snap_up [expr {$west_strip + $lane_width + $monitor_gap}] $x_grid]
foreach gap [list $channel_width $channel_width] {
  lappend column_x [snap_down [expr {[lindex $column_x end] + $lane_width + $gap}] $x_grid]
}
set die_width [snap_up [expr {[lindex $column_x end] + $lane_width + $east_strip}] $x_grid]

# Place the bottom row, the spine and the top row
set bottom_row_y $south_strip
set spine_y [snap_up [expr {$bottom_row_y + $lane_height}] $y_grid]
set top_row_y [expr {$spine_y + $spine_height}]
set die_height [snap_up [expr {$top_row_y + $lane_height + $north_strip}] $y_grid]

# Centre the monitor keep-out in the gap, which lies within half a grid step of a third of the way across
set monitor_x [expr {[lindex $column_x 0] + $lane_width + ([lindex $column_x 1] - [lindex $column_x 0] - $lane_width - $monitor_size) / 2}]
set monitor_y [expr {$die_height - $monitor_size}]
