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

  dict for {segment shapes} $stacks {
    set has_far 0
    foreach shape $shapes {
      if {![lindex $shape 1]} {
        set has_far 1
        break
      }
    }
    foreach shape $shapes {
      if {![lindex $shape 1]} continue
      if {$has_far || $segment eq "none"} {
        odb::dbSBox_destroy [lindex $shape 0]
        incr removed
      } else {
        incr kept
      }
    }
  }
}
utl::info FLW 985 "top grid: $removed via cuts and stack pads taken out beside the lanes' side edges in the spine, $kept kept on rail segments with no other stack"

# Check that each supply is still in one piece
# The flow checks it only in its final report, hours later.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
