# Top hook after the power grid: no via stacks at the lanes' side edges

# A VSS strap on M9 over lane 5's west edge put an M3 pad of its via stack
# on every rail of the spine's rows there, and the nets into lane 5's pins
# at its north-west corner left top run 10's three route markers (one
# short) against them. The stacks within 2.5 um of a lane's side edge are
# taken out between the lane rows, where the spine's rails still reach the
# straps 10 um to either side. Their pads go too: top run 11 left them
# floating, and the final report stopped on them (PSM-0069).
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
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # The stacks' pads on M3 to M8 are DRC fill shapes of their own
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$y < $spine_low || $y > $spine_high} continue
      foreach edge $edges {
        if {abs($x - $edge) <= $reach} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 985 "top grid: $removed via cuts and stack pads taken out beside the lanes' side edges in the spine"
