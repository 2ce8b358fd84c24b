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
# cones keep their placement's order but are spread evenly over one box,
# 40% full and 30 um tall, above the event output's channel (its pins lie
# below, at the south edge). The long wires then carry the stations'
# events into the buffers, with a whole cycle for them, and not the
# selection. The detailed placement makes the cells legal.
namespace eval ::event_merge_place {
  variable block [ord::get_db_block]
}

# The merge's named cells and the logic in the D cones of its registers,
# back to any register, port buffer or lane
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
      # A port's own buffer stays by its pin (evt_ready's, whose cone reaches
      # the output register's enable)
      set at_port 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
          set at_port 1
        }
      }
      if {$at_port} continue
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
  # lanes, 20 um above the spine's south edge, which leaves the relay bands
  # along lanes 6 and 7 (6 um) and the channel's mouth room for the event
  # wires' repeaters (12 um in top run 12, where the route's markers
  # gathered)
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
  set width [expr {round($area_um2 / 0.4 / 30.0 * [$block getDbUnitsPerMicron])}]
  set bx1 [expr {$channel_x - $width / 2}]
  set by1 [expr {$spine_low + [ord::microns_to_dbu 20.0]}]

  # Spread the cells over the box by their rank along each axis, which keeps
  # the placer's order but not its clusters. Top run 12 mapped the spread
  # linearly: the lane buffers' clusters (one a station, in each row) then
  # stood as stripes at 60 to 95% of the area of 10 um squares at y 180 to
  # 200 um, and the detailed route left 1,121 markers there
  # (runs/top_run12.rst).
  set count [llength $members]
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]]
  set by_y [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 1]}]]
  set rank_x [dict create]
  set rank_y [dict create]
  for {set k 0} {$k < $count} {incr k} {
    dict set rank_x [lindex $by_x $k 0] $k
    dict set rank_y [lindex $by_y $k 0] $k
  }
  set x_low [lindex $by_x 0 1]
  set x_high [lindex $by_x end 1]
  set y_low [lindex $by_y 0 1]
  set y_high [lindex $by_y end 1]
  foreach inst $members {
    set fx [expr {[dict get $rank_x $inst] / double(max(1, $count - 1))}]
    set fy [expr {[dict get $rank_y $inst] / double(max(1, $count - 1))}]
    $inst setLocation [expr {round($bx1 + $fx * ($width - 2000))}] [expr {round($by1 + $fy * ($height - 540))}]
  }
  utl::info FLW 941 [format "event merge placement: %d cells, %.0f um2, from x %.1f to %.1f and y %.1f to %.1f um into (%.1f, %.1f) to (%.1f, %.1f) um" \
    [llength $members] $area_um2 [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
    [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high] [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by1] \
    [ord::dbu_to_microns [expr {$bx1 + $width}]] [ord::dbu_to_microns [expr {$by1 + $height}]]]
}

::event_merge_place::gather
