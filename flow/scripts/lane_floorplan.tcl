# Lane macro placement

# The seven SRAMs stand in two columns of three along the west and east
# edges, flush with the core, and the seventh at the north end of the
# logic region. A macro has its pins on its west edge, so the west column
# is mirrored (MY) and both columns face the logic between them. The
# binding macros take the places nearest the compare logic in the south
# band, and the prefix macros the top of each column.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x_low [ord::dbu_to_microns [$core xMin]]
set core_x_high [ord::dbu_to_microns [$core xMax]]
set core_y_high [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Find the macros by role
set roles {prefix {prefix} metadata {meta} interface_id {iid|interface|ifid}}
set expected {prefix 2 metadata 1 interface_id 4}
dict for {role pattern} $roles { dict set found $role {} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set role ""
  dict for {candidate pattern} $roles {
    if {[regexp -nocase $pattern $name]} {
      set role $candidate
      break
    }
  }
  if {$role eq ""} {
    utl::error FLW 911 "lane_floorplan: macro $name has no known role"
  }
  set number 0
  regexp {(\d+)} $name -> number
  dict lappend found $role [list $number $name $inst]
}
dict for {role count} $expected {
  set list [lsort -integer -index 0 [dict get $found $role]]
  if {[llength $list] != $count} {
    utl::error FLW 912 "lane_floorplan: found [llength $list] $role macros, expected $count"
  }
  dict set found $role $list
}

# Column positions, from the south
set macro_master [[lindex [dict get $found metadata] 0 2] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set west_x $core_x_low
set east_x [expr {$core_x_high - $macro_width}]
# Stacked macros stand 2.16 um apart, a multiple of both the 0.27 um row
# and the 0.048 um M4 pitch, so that their pins stay on track. Abutted, the
# rd_out[0] pin on a macro's south edge left 4 M4 spacing markers against
# the macro below it after detailed routing.
set stack_gap 2.16
set rows {}
foreach row {2 1 0} {
  lappend rows [expr {$core_y_high - ($row + 1) * $macro_height - $row * $stack_gap}]
}
set centre_x [expr {$site_width * round(($core_x_low + $core_x_high - $macro_width) / 2 / $site_width)}]
set top_y [lindex $rows 2]

set plan {}
lappend plan [list interface_id 0 $west_x [lindex $rows 0] MY]
lappend plan [list interface_id 1 $west_x [lindex $rows 1] MY]
lappend plan [list prefix 0 $west_x [lindex $rows 2] MY]
lappend plan [list interface_id 2 $east_x [lindex $rows 0] R0]
lappend plan [list interface_id 3 $east_x [lindex $rows 1] R0]
lappend plan [list prefix 1 $east_x [lindex $rows 2] R0]
lappend plan [list metadata 0 $centre_x $top_y R0]

# Place and fix each macro
foreach item $plan {
  lassign $item role index x y orientation
  set inst [lindex [dict get $found $role] $index 2]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 913 [format "lane_floorplan: %-12s %s at (%.3f, %.3f) %s" \
    $role [$inst getName] $x $y $orientation]
}
