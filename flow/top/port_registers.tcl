# Top hook after global placement: port registers beside their pins
#
# The descriptor capture registers belong in the west strip and the verdict
# output registers in the east strip (doc/plan.rst, Floorplan). Timing-driven
# global placement pulled 1,397 of the 2,560 capture registers up to 450 um
# east, towards the lanes, so the last wire into each of them ran over 100 um
# with 596 ps of slew, and the top missed setup by 150 ps at the slow corner
# after its clock tree. Each register is moved here to the height of its own
# pin, in one of four columns along the edge, and detailed placement makes it
# legal. Scan stitching, which follows, then sees the final locations.

namespace eval ::port_registers {
  # Register name pattern and the port that it serves, with the expected count
  variable groups {
    {desc_capture_data  desc_data  west 2560}
    {desc_capture_valid desc_valid west 8}
    {desc_ready_return  desc_ready west 8}
    {vrd_data           vrd_data   east 192}
    {vrd_valid          vrd_valid  east 8}
  }
  # Column pitch and the number of columns along the edge (um)
  variable column_pitch 1.512
  variable columns 4
}

proc ::port_registers::place_all {} {
  variable groups
  variable column_pitch
  variable columns
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x1 [ord::dbu_to_microns [$core xMin]]
  set core_x2 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMin]]
  set core_y2 [ord::dbu_to_microns [$core yMax]]

  # Index the registers by name: NAME[BIT] followed by the flop suffix, with
  # the brackets escaped as the database keeps them
  array set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^([a-z_]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> base bit]} {
      set found($base,$bit) $inst
    }
  }

  set moved 0
  foreach group $groups {
    lassign $group base port side expected
    set count 0
    foreach key [array names found "$base,*"] {
      set bit [lindex [split $key ,] 1]
      set bterm [$block findBTerm "$port\[$bit\]"]
      if {$bterm eq "NULL"} {
        utl::error FLW 961 "port registers: no port $port\[$bit\] for [$found($key) getName]"
      }
      set box [$bterm getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set inst $found($key)
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
      set column [expr {$bit % $columns}]
      if {$side eq "west"} {
        set x [expr {$core_x1 + 0.216 + $column * $column_pitch}]
      } else {
        set x [expr {$core_x2 - 0.216 - $width - $column * $column_pitch}]
      }
      set y [expr {min(max($y - $height / 2, $core_y1), $core_y2 - $height)}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      incr count
    }
    if {$count != $expected} {
      utl::error FLW 962 "port registers: found $count $base registers, expected $expected"
    }
    incr moved $count
  }
  utl::info FLW 963 "port registers: $moved registers moved beside their pins"
}

::port_registers::place_all
