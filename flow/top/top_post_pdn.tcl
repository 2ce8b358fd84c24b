# Top hook after the power grid: no via stacks at the lanes' side edges

# A VSS strap on M9 over lane 5's west edge put an M3 pad of its via stack
# on every rail of the spine's rows there, and the nets into lane 5's pins
# at its north-west corner left top run 10's three route markers (one
# short) against them. The stacks within 2.5 um of a lane's side edge are
# taken out between the lane rows, where the spine's rails still reach the
# straps 10 um to either side. Their pads go too: top run 11 left them
# floating, and the final report stopped on them (PSM-0069). Top run 11 also
# lost the only stack of four short VSS rails in the channel between lanes
# 6 and 7, where buffers sit.
set block [ord::get_db_block]
set edges {}
set spine_low 1e12
set spine_high -1e12
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
  if {[$box yMax] < $core_middle} {
    set spine_low [expr {min($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {max($spine_high, [$box yMin])}]
  }
}
set reach [ord::microns_to_dbu 2.5]

# Take out the stacks near an edge, but keep them on a rail segment that has
# no other stack, such as the short rows in a channel beside a lane's
# corner, which would be left floating
proc near_edge {x edges reach} {
  foreach edge $edges {
    if {abs($x - $edge) <= $reach} {
      return 1
    }
  }
  return 0
}

set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Collect the rail segments on M2 by their centre line
  set rails {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "FOLLOWPIN"} continue
      if {[[$sbox getTechLayer] getName] ne "M2"} continue
      dict lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list [$sbox xMin] [$sbox xMax]]
    }
  }

  # Group the stacks' cuts and pads in the spine by rail segment
  set stacks {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getWireShapeType] eq "FOLLOWPIN"} continue
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$y < $spine_low || $y > $spine_high} continue
      set segment "none"
      if {[dict exists $rails $y]} {
        foreach span [dict get $rails $y] {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set segment "$y [lindex $span 0]"
            break
          }
        }
      }
      dict lappend stacks $segment [list $sbox [near_edge $x $edges $reach]]
    }
  }

  # Take out a near-edge stack only where its rail keeps a stack of this net
  # within 20 um on either side. In the 11.7 um channels between lane
  # columns both VDD stacks of the spine's rails stood within 2.5 um of a
  # lane edge (x 310.08 and 320.08 um between lanes 5 and 6), and taking
  # both out left 30 um of rail between stacks: top run 11's worst VDD drop
  # (3.04% against 2%, at the clock tap buffers at x 316.9 um) sat there.
  # The drop along a rail loaded evenly grows with the square of that
  # span. Top run 10, with every stack in place, had its route markers only
  # at lane 5's north-west corner, where this rule still takes the stack
  # out.
  set max_span [ord::microns_to_dbu 20.5]
  dict for {segment shapes} $stacks {
    # Group the segment's shapes into stacks by their x
    set by_x [dict create]
    foreach shape $shapes {
      lassign $shape sbox near
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      dict lappend by_x $x $shape
    }
    set xs [lsort -integer [dict keys $by_x]]
    set remaining $xs
    foreach x $xs {
      set near 0
      foreach shape [dict get $by_x $x] {
        if {[lindex $shape 1]} { set near 1 }
      }
      if {!$near} continue
      set others [lsearch -all -inline -not -exact $remaining $x]
      set west ""
      set east ""
      foreach other $others {
        if {$other < $x} { set west $other }
        if {$other > $x && $east eq ""} { set east $other }
      }
      if {$segment ne "none" && ($west eq "" || $east eq "" || $east - $west > $max_span)} {
        incr kept [llength [dict get $by_x $x]]
        continue
      }
      foreach shape [dict get $by_x $x] {
        odb::dbSBox_destroy [lindex $shape 0]
        incr removed
      }
      set remaining $others
    }
  }
}
utl::info FLW 985 "top grid: $removed via cuts and stack pads taken out beside the lanes' side edges in the spine, $kept kept on rail segments with no other stack"

# Check that each supply is still in one piece
# The flow checks it only in its final report, hours later.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
