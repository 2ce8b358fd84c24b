# Bump feed points for the top power run

# Read the inputs
# BUMP_DB is the top database with its power grid, and the TOML lines go to
# BUMP_TOML. The bump array is the plan's: each rail on a 50 um grid, VSS
# offset from VDD by 25 um in y, and each bump a 16 um pad on M9 that feeds
# the straps under it along its width. Both rails then have a bump column
# 25 um from each side of the die. With VSS offset in x as well, its first
# column lay 50 um from the west edge, and the west strip, which has no M8,
# read up to 3.6% of VSS drop in top run 10. One point a bump read 3.7% on
# top run 9, so the points follow the strap under the pad. Each rail's M9
# straps stand 10 um apart, so a 16 um pad holds two of them only if it is
# centred near the middle between them. Each bump is therefore moved in x to
# the nearest such middle (VDD by 0.08 um, VSS by 3.92 um on the top's
# grid). On the grid's VSS straps the unmoved pads held one strap each, and
# top run 13 read 2.826% of VSS drop against 1.49% with two.
set database $::env(BUMP_DB)
set output $::env(BUMP_TOML)
set pitch 50.0
set pad 16.0
set layer_name M9
puts "bump_sources: $database"

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# Collect the straps of one net on the bump layer
proc straps {block net_name layer_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "bump_sources: no net $net_name"
    exit 1
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

# Place feed points for every bump of one rail
# A point goes on each strap under the pad. Where the strap pitch leaves a
# pad with none, the nearest strap takes its point.
proc feed_points {straps first_x first_y pitch pad die_x die_y} {
  set points {}
  for {set y $first_y} {$y + $pad / 2 <= $die_y} {set y [expr {$y + $pitch}]} {
    for {set x $first_x} {$x + $pad / 2 <= $die_x} {set x [expr {$x + $pitch}]} {
      # Centre the pad between the two straps of this rail nearest to it
      set centres {}
      foreach strap $straps {
        lassign $strap left low right high
        if {$y < $low || $y > $high} continue
        lappend centres [expr {($left + $right) / 2.0}]
      }
      set centres [lsort -real -unique $centres]
      set best_x $x
      set best_shift 1e9
      for {set i 1} {$i < [llength $centres]} {incr i} {
        set a [lindex $centres [expr {$i - 1}]]
        set b [lindex $centres $i]
        if {$b - $a > $pad - 2.0} continue
        set middle [expr {($a + $b) / 2.0}]
        if {abs($middle - $x) < $best_shift} {
          set best_shift [expr {abs($middle - $x)}]
          set best_x $middle
        }
      }
      if {$best_shift > $pitch / 4} {
        puts "bump_sources: no pair of straps within [expr {$pitch / 4}] um of the bump at $x, $y"
        exit 1
      }
      set pad_x $best_x
      set under {}
      set nearest {}
      set nearest_distance 1e9
      foreach strap $straps {
        lassign $strap left low right high
        if {$y < $low || $y > $high} continue
        set centre [expr {($left + $right) / 2.0}]
        if {$right >= $pad_x - $pad / 2 && $left <= $pad_x + $pad / 2} {
          lappend under $centre
        }
        if {abs($centre - $pad_x) < $nearest_distance} {
          set nearest_distance [expr {abs($centre - $pad_x)}]
          set nearest $centre
        }
      }
      if {![llength $under] && $nearest ne ""} {
        set under [list $nearest]
      }
      # The pad lies on the strap along its whole width, so the strap
      # takes current along that length: a point every 2 um of it.
      foreach centre [lsort -real -unique $under] {
        for {set dy [expr {-$pad / 2}]} {$dy <= $pad / 2 + 1e-6} {set dy [expr {$dy + 2.0}]} {
          set point_y [expr {$y + $dy}]
          if {$point_y < 0 || $point_y > $die_y} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
    }
  }
  return $points
}

# Write the TOML lines
set stream [open $output w]
foreach {net first_x first_y} [list VDD [expr {$pitch / 2}] [expr {$pitch / 2}] VSS [expr {$pitch / 2}] $pitch] {
  set found [straps $block $net $layer_name]
  if {![llength $found]} {
    puts "bump_sources: $net has no strap on $layer_name"
    exit 1
  }
  set points [feed_points $found $first_x $first_y $pitch $pad $die_x $die_y]
  puts "bump_sources: $net, [llength $found] straps, [llength $points] feed points"
  puts $stream "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    puts $stream "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  puts $stream "\]"
}
close $stream
puts "bump_sources: wrote $output"
