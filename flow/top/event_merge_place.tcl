# Top hook after global placement: the event merge gathered above its channel
#
# The merge's round-robin grant selects one of eight lanes' buffered events
# into the output register. Top run 11's global placement put each lane's
# buffer beside its station, so the selection spread over x 164 to 533 um
# of the spine, and the path from the grant's register through the
# selection into the output register missed setup at SS by 27.4 ps in
# sign-off (44 endpoints), after the flow's repair had read +3.6 ps on its
# estimates; swapping its cells to LVT on the routed top left -19.5 ps.
# A fence for global placement stopped the placer (GPL-0302: the region's
# target density came out negative, as it counted the lanes' area), so the
# merge is gathered here instead: its registers and the logic in their D
# cones keep their placement's order but are mapped into one box, half
# full and 30 um tall, above the event output's channel (its pins lie
# below, at the south edge). The long wires then carry the stations'
# events into the buffers, with a whole cycle for them, and not the
# selection. The detailed placement makes the cells legal.
namespace eval ::event_merge_place {
  variable block [ord::get_db_block]
}

# The merge's named cells and the logic in the D cones of its registers,
# back to any register, port or lane
proc ::event_merge_place::members {} {
  variable block
  set members [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match {u_event_merge.*} [$inst getName]]} {
      dict set members $inst 1
      if {[[$inst getMaster] isSequential]} {
        set d [$inst findITerm D]
        if {$d ne "NULL"} { lappend frontier $d }
      }
    }
  }
  while {[llength $frontier]} {
    set iterm [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isSequential] || [$master isBlock]} continue
      dict set members $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend frontier $input }
      }
    }
  }
  return [dict keys $members]
}

# The value at a fraction of a sorted list
proc ::event_merge_place::quantile {values fraction} {
  lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}

proc ::event_merge_place::gather {} {
  variable block
  set members [members]
  if {[llength $members] < 1000} {
    utl::error FLW 944 "event merge placement: only [llength $members] cells found"
  }
  set area 0
  set xs {}
  set ys {}
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set area_um2 [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]

  # The box: centred over the channel between the third and fourth south
  # lanes, 12 um above the spine's south edge, clear of the relay bands
  set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set spine_low 1e12
  set south_lanes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
      set spine_low [expr {min($spine_low, [$box yMax])}]
      lappend south_lanes [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $south_lanes] != 4} {
    utl::error FLW 945 "event merge placement: found [llength $south_lanes] south lanes, expected 4"
  }
  set south_lanes [lsort -integer -index 0 $south_lanes]
  set channel_x [expr {([lindex $south_lanes 2 1] + [lindex $south_lanes 3 0]) / 2}]
  set height [ord::microns_to_dbu 30.0]
  set width [expr {round($area_um2 / 0.5 / 30.0 * [$block getDbUnitsPerMicron])}]
  set bx1 [expr {$channel_x - $width / 2}]
  set by1 [expr {$spine_low + [ord::microns_to_dbu 12.0]}]

  # Map the placement's spread (2% to 98% of the cells) onto the box
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_low [quantile $xs 0.02]
  set x_high [quantile $xs 0.98]
  set y_low [quantile $ys 0.02]
  set y_high [quantile $ys 0.98]
  set x_span [expr {max(1.0, double($x_high - $x_low))}]
  set y_span [expr {max(1.0, double($y_high - $y_low))}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set fx [expr {min(1.0, max(0.0, ($x - $x_low) / $x_span))}]
    set fy [expr {min(1.0, max(0.0, ($y - $y_low) / $y_span))}]
    $inst setLocation [expr {round($bx1 + $fx * ($width - 2000))}] [expr {round($by1 + $fy * ($height - 540))}]
  }
  utl::info FLW 941 [format "event merge placement: %d cells, %.0f um2, from x %.1f to %.1f and y %.1f to %.1f um into (%.1f, %.1f) to (%.1f, %.1f) um" \
    [llength $members] $area_um2 [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
    [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high] [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by1] \
    [ord::dbu_to_microns [expr {$bx1 + $width}]] [ord::dbu_to_microns [expr {$by1 + $height}]]]
}

::event_merge_place::gather
