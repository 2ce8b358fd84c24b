# Top hook before global placement: gaps between lanes

# Keep the top's cells out of the gaps between neighbouring lanes of a row.
# A net between two gaps has no horizontal track, since the lanes block M2
# to M6 and M8 carries power, so the router pushed such nets across the
# lanes. The blockages are soft: global placement keeps out, while the
# gaps' own taps stay legal for the detailed placer's check (DPL-0033).
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sav_lane"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set blockages 0
dict for {row_y lanes} $rows {
  set lanes [lsort -integer -index 0 $lanes]
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set left [lindex $lanes [expr {$i - 1}]]
    set right [lindex $lanes $i]
    set blockage [odb::dbBlockage_create $block [lindex $left 1] $row_y [lindex $right 0] [lindex $right 2]]
    $blockage setSoft
    incr blockages
  }
}
utl::info FLW 959 "top gaps: $blockages placement blockages between lanes"
