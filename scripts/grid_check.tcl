# Grid via check: M7 pads and V8 cut spacing in the supply nets
#
# Usage: GRID_DB=database.odb openroad -no_splash -exit scripts/grid_check.tcl
# Counts the M7 shapes of VDD and VSS (via pads and wires) that are wider
# than 0.64 um across M7's vertical direction, and the pairs of V8 cuts
# closer than 57 nm, the two rules that the top's first whole sign-off run
# broke in the grid's via stacks (M7.W.2, V8.S.1-2). It fails on any of
# either. The DRC deck of the sign-off run stays the judge; this check
# serves to try a grid on a floorplan in a minute.
set database $::env(GRID_DB)
read_db $database
set block [ord::get_db_block]
set max_width 640
set min_space 57
set wide 0
set m7 0
set cuts {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "grid_check: no net $name in $database"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          incr m7
          set dx [expr {[$box xMax] - [$box xMin]}]
          if {$dx > $max_width && $dx > [$box yMax] - [$box yMin]} { incr wide }
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      set ox [expr {([$box xMin] + [$box xMax]) / 2}]
      set oy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M7"} {
          incr m7
          if {[$shape xMax] - [$shape xMin] > $max_width} { incr wide }
        } elseif {$layer eq "V8"} {
          lappend cuts [list [expr {$ox + [$shape xMin]}] [expr {$oy + [$shape yMin]}] \
            [expr {$ox + [$shape xMax]}] [expr {$oy + [$shape yMax]}]]
        }
      }
    }
  }
}
if {$m7 == 0 || [llength $cuts] == 0} {
  puts "grid_check: no M7 shape or no V8 cut in the supply nets of $database"
  exit 1
}

# Pairs of cuts closer than the spacing, each cut against those in its own
# and the eight neighbouring buckets of 0.2 um, wider than the spacing
set close 0
set buckets [dict create]
foreach cut $cuts {
  lassign $cut x0 y0
  dict lappend buckets [list [expr {$x0 / 200}] [expr {$y0 / 200}]] $cut
}
dict for {key members} $buckets {
  lassign $key bx by
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $buckets $other]} { lappend near {*}[dict get $buckets $other] }
    }
  }
  foreach a $members {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $near {
      if {$a eq $b} continue
      lassign $b bx0 by0 bx1 by1
      set gx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
      set gy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
      if {hypot($gx, $gy) < $min_space} { incr close }
    }
  }
}
# Each pair was counted from both ends
set close [expr {$close / 2}]
puts "grid_check: $m7 M7 shapes, $wide wider than 0.64 um; [llength $cuts] V8 cuts, $close pairs closer than 57 nm"
if {$wide || $close} {
  puts "grid_check: FAIL"
  exit 1
}
puts "grid_check: PASS"
